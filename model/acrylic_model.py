# ---------------------------------------------------------------------------
# acrylic_model.py    Bit-exact reference model of the Acrylic-NC core
# ---------------------------------------------------------------------------

from dataclasses import dataclass

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

LANES          = 32
TILES          = 8
TILE_NEURONS   = 32
NEURONS        = 256
AXONS          = 256
WEIGHT_SRAMS   = 16
SPIKE_SLOTS    = 64
SOMATIC_CYCLES = 128
EVENT_INTERVAL = AXONS // (TILES * LANES)
ROUTER_DEPTH   = 8

ACC_MIN = -(1 << 23)
ACC_MAX = (1 << 23) - 1

# ---------------------------------------------------------------------------
# Link sides and flit kinds
# ---------------------------------------------------------------------------

NORTH = 0
EAST  = 1
SOUTH = 2
WEST  = 3
LOCAL = 4

SIDE_NAMES = ("N", "E", "S", "W", "L")

KIND_SPIKE      = 0
KIND_ACTIVATION = 1
DELAY_DROPPED   = 63

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ADDR_CTRL        = 0x0000
ADDR_INPUT_MODE  = 0x0001
ADDR_STATUS      = 0x0002
ADDR_COMMAND     = 0x0003
ADDR_FLIT_ERRORS = 0x0004
ADDR_TIMESTEP    = 0x0005
ADDR_TS_CYCLES   = 0x0006
ADDR_TS_EVENTS   = 0x0007

WINDOW_ROUTE  = 0x0100
WINDOW_BANK   = 0x0200
WINDOW_STATE  = 0x0400
WINDOW_WEIGHT = 0x4000

STATUS_LATE_TICK     = 1 << 0
STATUS_OVERRUN       = 1 << 1
STATUS_FLIT_ERROR    = 1 << 2
STATUS_KIND_ERROR    = 1 << 3
STATUS_STAGING_ERROR = 1 << 4
STATUS_OUTPUT_LATE   = 1 << 5
STATUS_CLEAR_BUSY    = 1 << 6
STATUS_STICKY        = 0x3F

CTRL_FIELDS = 0x1F77


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate24(value):
    return max(ACC_MIN, min(ACC_MAX, value))


def relu_activation(total, shift):
    if total <= 0:
        return 0
    half = (1 << (shift - 1)) if shift > 0 else 0
    return min(255, (total + half) >> shift)


def lif_update(potential, total, leak, threshold, reset):
    """Return the new potential and whether the neuron fired."""
    v = saturate24(potential + total - leak)
    fired = v >= threshold
    return (reset if fired else v), fired


def count_window_end(timestep, count_k):
    return (timestep + 1) % (1 << count_k) == 0


# ---------------------------------------------------------------------------
# Flits and routes
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Flit:
    dx: int
    dy: int
    kind: int
    delay: int
    axon: int
    value: int

    def pack(self):
        return pack_flit(self.dx, self.dy, self.kind, self.delay, self.axon, self.value)


def pack_flit(dx, dy, kind, delay, axon, value):
    assert -32 <= dx <= 31 and -32 <= dy <= 31
    assert 0 <= kind <= 3 and 0 <= delay <= 63
    assert 0 <= axon <= 255 and 0 <= value <= 255
    return (to_unsigned(dx, 6) << 30) | (to_unsigned(dy, 6) << 24) | (kind << 22) \
        | (delay << 16) | (axon << 8) | value


def unpack_flit(word):
    return Flit(dx=to_signed(word >> 30, 6),
                dy=to_signed(word >> 24, 6),
                kind=(word >> 22) & 3,
                delay=(word >> 16) & 63,
                axon=(word >> 8) & 255,
                value=word & 255)


def route_step(word):
    """One router hop: return the output side and the flit as it leaves."""
    flit = unpack_flit(word)
    dx = flit.dx
    dy = flit.dy
    if dx > 0:
        side = EAST
        dx -= 1
    elif dx < 0:
        side = WEST
        dx += 1
    elif dy > 0:
        side = NORTH
        dy -= 1
    elif dy < 0:
        side = SOUTH
        dy += 1
    else:
        side = LOCAL
    return side, pack_flit(dx, dy, flit.kind, flit.delay, flit.axon, flit.value)


def pack_route(enable, dx, dy, axon, delay, reserved=0):
    assert -32 <= dx <= 31 and -32 <= dy <= 31
    assert 0 <= axon <= 255 and 0 <= delay <= 63 and 0 <= reserved <= 31
    return (int(bool(enable)) << 31) | (to_unsigned(dx, 6) << 25) | (to_unsigned(dy, 6) << 19) \
        | (axon << 11) | (delay << 5) | reserved


def unpack_route(word):
    return {"enable": (word >> 31) & 1,
            "dx": to_signed(word >> 25, 6),
            "dy": to_signed(word >> 19, 6),
            "axon": (word >> 11) & 255,
            "delay": (word >> 5) & 63}


# ---------------------------------------------------------------------------
# Memory addressing
# ---------------------------------------------------------------------------

def neuron_location(neuron):
    """State SRAM, word and half (0 lower record, 1 upper) of a neuron."""
    tile = neuron // TILE_NEURONS
    index = neuron % TILE_NEURONS
    return tile >> 2, 2 * index + ((tile >> 1) & 1), tile & 1


def location_neuron(sram, word, half):
    index = word >> 1
    tile = 4 * sram + 2 * (word & 1) + half
    return TILE_NEURONS * tile + index


def state_address(sram, word, sub):
    return WINDOW_STATE + (sram * 64 + word) * 8 + sub


def weight_address(sram, axon, sub):
    return WINDOW_WEIGHT + sram * 1024 + axon * 4 + sub


def spike_slot_word(slot, axon):
    return slot & 1, (slot >> 1) * 8 + (axon >> 5), axon & 31


# ---------------------------------------------------------------------------
# Core
# ---------------------------------------------------------------------------

class Staging:
    def __init__(self, lower_words):
        self.lower_words = lower_words
        self.clear()

    def clear(self):
        self.address = None
        self.valid = [False] * self.lower_words
        self.data = [0] * self.lower_words

    def write(self, address, sub, data):
        """Stage a lower sub-word, or return the full word on a good commit.

        Returns (committed, words). A commit that finds a sub-word missing
        returns (False, None) and the caller flags the staging error.
        """
        if address != self.address:
            self.clear()
            self.address = address
        if sub < self.lower_words:
            self.data[sub] = data
            self.valid[sub] = True
            return None, None
        complete = all(self.valid)
        words = self.data + [data]
        self.clear()
        if complete:
            return True, words
        return False, None


class Core:
    """Timestep-level model of one core as seen from its ports.

    The model has no notion of cycles. The caller presents register accesses,
    flits and ticks in the order in which they take effect, and collects the
    flits that leave the core together with the bench's tick count.
    """

    def __init__(self):
        self.weight_mem = [[bytearray(16) for _ in range(AXONS)] for _ in range(WEIGHT_SRAMS)]
        self.state_mem = [[[0] * 8 for _ in range(64)] for _ in range(2)]
        self.route_mem = [0] * NEURONS
        self.bank_mem = [[0] * 256 for _ in range(2)]
        self.window = 0
        self.sent = []
        self.reset_core()

    # -----------------------------------------------------------------------
    # Reset
    # -----------------------------------------------------------------------

    def reset_core(self):
        self.bank_valid = [[False] * 256 for _ in range(2)]
        self.next_map = 0
        self.current_map = 0
        self.ctrl = 0
        self.input_mode = 0
        self.status = 0
        self.flit_errors = 0
        self.timestep_count = 0
        self.ts_events = 0
        self.pending = [dict(), dict()]
        self.weight_staging = [Staging(3) for _ in range(TILES)]
        self.state_staging = Staging(7)
        self.last_events = []
        self.last_sums = [0] * NEURONS

    # -----------------------------------------------------------------------
    # Control fields
    # -----------------------------------------------------------------------

    @property
    def run(self):
        return self.ctrl & 1

    @property
    def neuron_mode(self):
        return (self.ctrl >> 1) & 1

    @property
    def count_enable(self):
        return (self.ctrl >> 2) & 1

    @property
    def count_k(self):
        return (self.ctrl >> 4) & 7

    @property
    def shift(self):
        return (self.ctrl >> 8) & 31

    # -----------------------------------------------------------------------
    # Memory views
    # -----------------------------------------------------------------------

    def weight(self, axon, neuron):
        return to_signed(self.weight_mem[neuron >> 4][axon][neuron & 15], 8)

    def set_weight(self, axon, neuron, value):
        self.weight_mem[neuron >> 4][axon][neuron & 15] = to_unsigned(value, 8)

    def weight_subword(self, sram, axon, sub):
        word = self.weight_mem[sram][axon]
        return int.from_bytes(word[4 * sub:4 * sub + 4], "little")

    def record(self, neuron):
        sram, word, half = neuron_location(neuron)
        subs = self.state_mem[sram][word][4 * half:4 * half + 4]
        return {"potential": to_signed(subs[0], 24),
                "threshold": to_signed(subs[1], 24),
                "leak": to_signed(subs[2], 24),
                "reset": to_signed(subs[3], 24),
                "count": (subs[3] >> 24) & 255}

    def set_record(self, neuron, potential=0, threshold=0, leak=0, reset=0, count=0):
        sram, word, half = neuron_location(neuron)
        subs = self.state_mem[sram][word]
        subs[4 * half + 0] = to_unsigned(potential, 24)
        subs[4 * half + 1] = to_unsigned(threshold, 24)
        subs[4 * half + 2] = to_unsigned(leak, 24)
        subs[4 * half + 3] = (count << 24) | to_unsigned(reset, 24)

    # -----------------------------------------------------------------------
    # Register port
    # -----------------------------------------------------------------------

    def read(self, address):
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_INPUT_MODE:
            return self.input_mode
        if address == ADDR_STATUS:
            return self.status
        if address == ADDR_FLIT_ERRORS:
            return self.flit_errors
        if address == ADDR_TIMESTEP:
            return self.timestep_count
        if address == ADDR_TS_EVENTS:
            return self.ts_events
        if address == ADDR_TS_CYCLES:
            raise ValueError("TS_CYCLES depends on timing and is not modelled")
        if WINDOW_ROUTE <= address < WINDOW_ROUTE + NEURONS:
            return self.route_mem[address - WINDOW_ROUTE]
        if WINDOW_BANK <= address < WINDOW_BANK + 512:
            bank = (address >> 8) & 1
            word = address & 255
            return self.bank_mem[bank][word] if self.bank_valid[bank][word] else 0
        if WINDOW_STATE <= address < WINDOW_STATE + 1024:
            offset = address - WINDOW_STATE
            pair = offset >> 3
            sub = offset & 7
            value = self.state_mem[pair >> 6][pair & 63][sub]
            return value if sub % 4 == 3 else value & 0xFFFFFF
        if WINDOW_WEIGHT <= address < WINDOW_WEIGHT + 0x4000:
            offset = address - WINDOW_WEIGHT
            return self.weight_subword(offset >> 10, (offset >> 2) & 255, offset & 3)
        return 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.ctrl = data & CTRL_FIELDS
        elif address == ADDR_INPUT_MODE:
            self.input_mode = data & 1
            self.clear_scheduler()
        elif address == ADDR_STATUS:
            self.status &= ~(data & STATUS_STICKY)
        elif address == ADDR_COMMAND:
            if data & 1 and not self.run:
                self.clear_memories()
        elif address == ADDR_FLIT_ERRORS:
            self.flit_errors = 0
        elif WINDOW_ROUTE <= address < WINDOW_ROUTE + NEURONS:
            self.route_mem[address - WINDOW_ROUTE] = data
        elif WINDOW_BANK <= address < WINDOW_BANK + 512:
            bank = (address >> 8) & 1
            word = address & 255
            self.bank_mem[bank][word] = data
            self.bank_valid[bank][word] = True
        elif WINDOW_STATE <= address < WINDOW_STATE + 1024:
            offset = address - WINDOW_STATE
            pair = offset >> 3
            committed, words = self.state_staging.write(pair, offset & 7, data)
            if committed:
                self.state_mem[pair >> 6][pair & 63] = list(words)
            elif committed is False:
                self.status |= STATUS_STAGING_ERROR
        elif WINDOW_WEIGHT <= address < WINDOW_WEIGHT + 0x4000:
            offset = address - WINDOW_WEIGHT
            sram = offset >> 10
            axon = (offset >> 2) & 255
            staging = self.weight_staging[sram >> 1]
            committed, words = staging.write((sram, axon), offset & 3, data)
            if committed:
                word = b"".join(w.to_bytes(4, "little") for w in words)
                self.weight_mem[sram][axon] = bytearray(word)
            elif committed is False:
                self.status |= STATUS_STAGING_ERROR

    def clear_memories(self):
        for sram in self.weight_mem:
            for axon in range(AXONS):
                sram[axon] = bytearray(16)
        for sram in self.state_mem:
            for word in sram:
                word[:] = [0] * 8
        self.route_mem = [0] * NEURONS

    def clear_scheduler(self):
        self.bank_valid = [[False] * 256 for _ in range(2)]
        self.next_map = 0
        self.current_map = 0

    # -----------------------------------------------------------------------
    # Links and delivery
    # -----------------------------------------------------------------------

    def inject(self, word):
        """A flit presented on a link input: route it one hop."""
        side, out = route_step(word)
        if side == LOCAL:
            self.deliver(out)
        else:
            self.sent.append((self.window, side, out))

    def flit_error(self, status_bit):
        self.flit_errors = min(0xFFFF, self.flit_errors + 1)
        self.status |= status_bit

    def deliver(self, word):
        flit = unpack_flit(word)
        if flit.kind > KIND_ACTIVATION:
            self.flit_error(STATUS_FLIT_ERROR)
            return
        if flit.kind == KIND_SPIKE and flit.delay == DELAY_DROPPED:
            self.flit_error(STATUS_FLIT_ERROR)
            return
        if flit.kind == KIND_ACTIVATION and flit.delay != 0:
            self.flit_error(STATUS_FLIT_ERROR)
            return
        if flit.kind != (KIND_SPIKE if self.input_mode else KIND_ACTIVATION):
            self.flit_error(STATUS_KIND_ERROR)
            return

        # INT8 frame: first write, then saturating read-modify-write
        if flit.kind == KIND_ACTIVATION:
            bank = self.timestep_count & 1
            if self.bank_valid[bank][flit.axon]:
                total = (self.bank_mem[bank][flit.axon] & 255) + flit.value
                self.bank_mem[bank][flit.axon] = min(255, total)
            else:
                self.bank_mem[bank][flit.axon] = flit.value
                self.bank_valid[bank][flit.axon] = True
            return

        # Spikes: next map, or a future slot by read-modify-write
        if flit.delay == 0:
            self.next_map |= 1 << flit.axon
            return
        slot = (self.timestep_count + flit.delay) % SPIKE_SLOTS
        bank, word, bit = spike_slot_word(slot, flit.axon)
        if self.bank_valid[bank][word]:
            self.bank_mem[bank][word] |= 1 << bit
        else:
            self.bank_mem[bank][word] = 1 << bit
            self.bank_valid[bank][word] = True

    # -----------------------------------------------------------------------
    # Timestep
    # -----------------------------------------------------------------------

    def tick(self, overrun=False, held=False):
        """A tick pulse. Returns the index of the timestep it starts, or None."""
        self.window += 1
        if not self.run:
            return None
        if overrun:
            self.status |= STATUS_OVERRUN
            return None
        if held:
            self.status |= STATUS_LATE_TICK

        timestep = self.timestep_count
        self.timestep_count += 1

        # Frame or map switch
        if self.input_mode:
            self.current_map = self.next_map
            self.next_map = 0
            slot = (timestep + 1) % SPIKE_SLOTS
            bank = slot & 1
            for word in range((slot >> 1) * 8, (slot >> 1) * 8 + 8):
                if self.bank_valid[bank][word]:
                    self.next_map |= (self.bank_mem[bank][word] & 0xFFFFFFFF) << (32 * (word & 7))
                    self.bank_valid[bank][word] = False
            events = [(axon, 1) for axon in range(AXONS) if (self.current_map >> axon) & 1]
            self.current_map = 0
        else:
            bank = timestep & 1
            events = []
            for axon in range(AXONS):
                if self.bank_valid[bank][axon]:
                    events.append((axon, self.bank_mem[bank][axon] & 255))
                    self.bank_valid[bank][axon] = False

        # Outputs of the previous timestep leave after this tick
        if timestep > 0:
            self.release((timestep - 1) & 1)

        # Synaptic phase
        sums = [0] * NEURONS
        for axon, operand in events:
            for neuron in range(NEURONS):
                sums[neuron] += self.weight(axon, neuron) * operand
        for total in sums:
            assert ACC_MIN <= total <= ACC_MAX
        self.ts_events = len(events)
        self.last_events = events
        self.last_sums = sums

        # Somatic phase
        parity = timestep & 1
        window_end = count_window_end(timestep, self.count_k)
        for neuron in range(NEURONS):
            output = self.somatic(neuron, sums[neuron], window_end)
            if output is None:
                continue
            if neuron in self.pending[parity]:
                self.status |= STATUS_OUTPUT_LATE
            self.pending[parity][neuron] = output
        return timestep

    def somatic(self, neuron, total, window_end):
        """Update one neuron; return (is_activation, value) or None."""
        if self.neuron_mode:
            value = relu_activation(total, self.shift)
            return (True, value) if value else None

        rec = self.record(neuron)
        potential, fired = lif_update(rec["potential"], total, rec["leak"],
                                      rec["threshold"], rec["reset"])
        count = rec["count"]
        output = None
        if self.count_enable:
            if fired:
                count = min(count + 1, 255)
            if window_end:
                if count:
                    output = (True, count)
                count = 0
        elif fired:
            output = (False, 0)

        sram, word, half = neuron_location(neuron)
        subs = self.state_mem[sram][word]
        subs[4 * half + 0] = to_unsigned(potential, 24)
        subs[4 * half + 3] = (count << 24) | (subs[4 * half + 3] & 0xFFFFFF)
        return output

    def release(self, parity):
        """Send the pending outputs of one parity in ascending neuron order."""
        pending = self.pending[parity]
        for neuron in sorted(pending):
            is_activation, value = pending[neuron]
            route = unpack_route(self.route_mem[neuron])
            if not route["enable"]:
                continue
            if is_activation:
                word = pack_flit(route["dx"], route["dy"], KIND_ACTIVATION, 0, route["axon"], value)
            else:
                word = pack_flit(route["dx"], route["dy"], KIND_SPIKE, route["delay"], route["axon"], 0)
            self.inject(word)
        pending.clear()
