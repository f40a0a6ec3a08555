# ---------------------------------------------------------------------------
# nc_core_eco2_misses.txt    Reset window points that release 2.1 fails
# ---------------------------------------------------------------------------
#
# Today's reset window run on release 2.1's RTL, which is release 2.0's,
# fails at the points below and at no other. Each line gives the point
# number, the access, the edge k at which rst_n is first sampled low and
# what release 2.1's RTL does there. Every write listed was taken, and that
# RTL acknowledges it without storing it.

58   weight commit, k 3, 2 cycles low: the staged word is not stored
59   weight commit, k 4, 2 cycles low: the staged word is not stored
99   weight commit, k 4, 50 cycles low: the staged word is not stored
172  weight commit behind events, k 3, 2 cycles low: not stored
173  weight commit behind events, k 4, 2 cycles low: not stored
174  weight commit behind events, k 6, 2 cycles low: not stored
175  weight commit behind events, k 9, 2 cycles low: not stored
176  weight commit behind events, k 14, 2 cycles low: not stored
177  weight commit behind events, k 22, 2 cycles low: not stored
178  weight commit behind events, k 40, 2 cycles low: not stored
179  weight commit behind events, k 3, 1 us low, read at once after reg_ack: not stored, and the read returns the old word
180  weight commit behind events, k 4, 1 us low, read at once after reg_ack: not stored, and the read returns the old word
181  weight commit behind events, k 6, 1 us low, read at once after reg_ack: not stored, and the read returns the old word
182  weight commit behind events, k 9, 1 us low, read at once after reg_ack: not stored, and the read returns the old word
186  route write, k 4, 2 cycles low: the new route is not stored
207  state commit, k 6, 2 cycles low: the staged word is not stored
