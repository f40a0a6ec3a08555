# ---------------------------------------------------------------------------
# test_model.py    Unit tests of the reference model
# ---------------------------------------------------------------------------

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.acrylic_model import (  # noqa: E402
    ADDR_COMMAND, ADDR_CTRL, ADDR_FLIT_ERRORS, ADDR_INPUT_MODE, ADDR_STATUS,
    ADDR_TIMESTEP, ADDR_TS_EVENTS, EAST, KIND_ACTIVATION, KIND_SPIKE, LOCAL,
    NORTH, SOUTH, STATUS_FLIT_ERROR, STATUS_KIND_ERROR, STATUS_OVERRUN,
    STATUS_STAGING_ERROR, WEST, WINDOW_BANK, WINDOW_ROUTE, WINDOW_STATE, Core,
    count_window_end, lif_update, neuron_location, pack_flit, pack_route,
    relu_activation, route_step, state_address, unpack_flit, weight_address,
)


def activation(axon, value, dx=0, dy=0):
    return pack_flit(dx, dy, KIND_ACTIVATION, 0, axon, value)


def spike(axon, delay=0, dx=0, dy=0):
    return pack_flit(dx, dy, KIND_SPIKE, delay, axon, 0)


def write_weight(core, axon, neuron, value):
    """Write one weight through the register port, keeping its neighbours."""
    sram = neuron >> 4
    word = bytearray(core.weight_mem[sram][axon])
    word[neuron & 15] = value & 255
    for sub in range(4):
        core.write(weight_address(sram, axon, sub), int.from_bytes(word[4 * sub:4 * sub + 4], "little"))


def relu_core(shift=0):
    core = Core()
    core.write(ADDR_COMMAND, 1)
    core.write(ADDR_CTRL, 1 | 2 | (shift << 8))
    return core


def flits(core):
    return [(window, side, unpack_flit(word)) for window, side, word in core.sent]


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("total, shift, expected", [
    (0, 0, 0),
    (-1, 0, 0),
    (-8388608, 5, 0),
    (1, 0, 1),
    (254, 0, 254),
    (255, 0, 255),
    (256, 0, 255),
    (1, 1, 1),
    (2, 1, 1),
    (3, 1, 2),
    (15, 5, 0),
    (16, 5, 1),
    (47, 5, 1),
    (48, 5, 2),
    (8175, 5, 255),
    (8176, 5, 255),
    (8144, 5, 255),
    (8143, 5, 254),
    (32385, 0, 255),
    (8388607, 1, 255),
    (4533900, 23, 1),
    (4210050, 23, 1),
    (4177665, 23, 0),
    (8388607, 24, 0),
    (8388607, 31, 0),
])
def test_relu_shift_round_saturate(total, shift, expected):
    assert relu_activation(total, shift) == expected


@pytest.mark.parametrize("potential, total, leak, threshold, reset, expected", [
    (0, 10, 0, 10, 0, (0, True)),
    (0, 9, 0, 10, 0, (9, False)),
    (8, 10, 2, 25, -5, (16, False)),
    (24, 10, 2, 25, -5, (-5, True)),
    (8388600, 0, -100, 8388607, 100, (100, True)),
    (8388600, 0, -100, -8388608 + 8388607, 100, (100, True)),
    (-8388600, 0, 100, 0, 0, (-8388608, False)),
    (-8388608, -32640, 8388607, 0, 0, (-8388608, False)),
    (0, 0, 0, 0, 7, (7, True)),
    (-1, 0, 0, 0, 7, (-1, False)),
])
def test_lif_update(potential, total, leak, threshold, reset, expected):
    assert lif_update(potential, total, leak, threshold, reset) == expected


def test_lif_saturates_before_threshold():
    # v is clamped to 2^23 - 1 first, so a threshold at the maximum is reached
    assert lif_update(8388000, 8388000, 0, 8388607, 3) == (3, True)


@pytest.mark.parametrize("count_k, ends", [
    (0, [0, 1, 2, 3, 4, 5, 6, 7]),
    (1, [1, 3, 5, 7]),
    (2, [3, 7]),
    (3, [7]),
])
def test_count_window_end(count_k, ends):
    assert [t for t in range(8) if count_window_end(t, count_k)] == ends


def test_signed_weights_with_operand_255():
    core = relu_core()
    write_weight(core, 0, 0, 127)
    write_weight(core, 1, 0, -128)
    write_weight(core, 2, 0, 2)
    write_weight(core, 0, 1, -128)
    core.write(WINDOW_ROUTE + 0, pack_route(1, 0, 1, 0, 0))
    core.write(WINDOW_ROUTE + 1, pack_route(1, 0, 1, 1, 0))
    for axon in range(3):
        core.inject(activation(axon, 255))
    core.tick()
    assert core.last_sums[0] == 255 * (127 - 128 + 2)
    assert core.last_sums[1] == -128 * 255
    core.tick()
    assert [(f.axon, f.value) for _, _, f in flits(core)] == [(0, 255)]


# ---------------------------------------------------------------------------
# Flits and X-Y routing
# ---------------------------------------------------------------------------

def test_flit_fields():
    word = pack_flit(-1, 2, KIND_ACTIVATION, 0, 0xA5, 0x3C)
    assert (word >> 30) & 63 == 0x3F
    assert (word >> 24) & 63 == 2
    assert (word >> 22) & 3 == 1
    assert (word >> 8) & 255 == 0xA5
    assert word & 255 == 0x3C
    assert unpack_flit(word) == unpack_flit(word)
    assert unpack_flit(word).dx == -1


@pytest.mark.parametrize("dx, dy, side, out_dx, out_dy", [
    (1, 0, EAST, 0, 0),
    (5, -3, EAST, 4, -3),
    (31, 31, EAST, 30, 31),
    (-1, 7, WEST, 0, 7),
    (-32, 0, WEST, -31, 0),
    (0, 1, NORTH, 0, 0),
    (0, 31, NORTH, 0, 30),
    (0, -1, SOUTH, 0, 0),
    (0, -32, SOUTH, 0, -31),
    (0, 0, LOCAL, 0, 0),
])
def test_route_step(dx, dy, side, out_dx, out_dy):
    word = pack_flit(dx, dy, 2, 17, 99, 42)
    got_side, out = route_step(word)
    flit = unpack_flit(out)
    assert got_side == side
    assert (flit.dx, flit.dy) == (out_dx, out_dy)
    assert (flit.kind, flit.delay, flit.axon, flit.value) == (2, 17, 99, 42)


def test_route_word_fields():
    word = pack_route(1, -3, 2, 200, 62, 0x15)
    assert word >> 31 == 1
    assert (word >> 25) & 63 == 61
    assert (word >> 19) & 63 == 2
    assert (word >> 11) & 255 == 200
    assert (word >> 5) & 63 == 62
    assert word & 31 == 0x15


def test_pass_through_keeps_window():
    core = Core()
    core.inject(pack_flit(2, 1, 3, 5, 6, 7))
    core.write(ADDR_CTRL, 1)
    core.tick()
    core.inject(pack_flit(0, -2, 0, 0, 1, 0))
    assert [(w, s) for w, s, _ in core.sent] == [(0, EAST), (1, SOUTH)]
    assert core.flit_errors == 0


# ---------------------------------------------------------------------------
# Filing rule
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("first, second, expected", [
    (200, 100, 255),
    (100, 200, 255),
    (60, 70, 130),
    (70, 60, 130),
    (0, 0, 0),
])
def test_activation_collision_saturates(first, second, expected):
    core = Core()
    core.inject(activation(9, first))
    core.inject(activation(9, second))
    assert core.read(WINDOW_BANK + 9) == expected


def test_activation_after_tick_goes_to_next_frame():
    core = relu_core()
    write_weight(core, 3, 0, 1)
    core.write(WINDOW_ROUTE + 0, pack_route(1, 1, 0, 0, 0))
    core.inject(activation(3, 10))
    assert core.read(WINDOW_BANK + 3) == 10
    core.tick()
    assert core.ts_events == 1
    core.inject(activation(3, 20))
    assert core.read(WINDOW_BANK + 256 + 3) == 20
    core.tick()
    core.tick()
    assert [(w, f.value) for w, _, f in flits(core)] == [(2, 10), (3, 20)]


def spike_core():
    core = Core()
    core.write(ADDR_COMMAND, 1)
    core.write(ADDR_INPUT_MODE, 1)
    core.write(ADDR_CTRL, 1)
    return core


@pytest.mark.parametrize("delay", [0, 1, 5, 61, 62])
@pytest.mark.parametrize("ticks_before", [0, 1, 3])
def test_spike_issued_at_k_plus_1_plus_delay(delay, ticks_before):
    core = spike_core()
    for _ in range(ticks_before):
        core.tick()
    core.inject(spike(77, delay))
    issued = []
    for _ in range(ticks_before + delay + 3):
        started = core.tick()
        if core.last_events:
            issued.append((started, core.last_events))
    assert issued == [(ticks_before + delay, [(77, 1)])]


def test_spike_slot_location():
    core = spike_core()
    core.tick()
    core.tick()
    core.inject(spike(37, 9))
    slot = (2 + 9) % 64
    assert core.read(WINDOW_BANK + 256 * (slot & 1) + 8 * (slot >> 1) + 1) == 1 << 5


def test_spikes_merge_by_or():
    core = spike_core()
    core.inject(spike(4, 3))
    core.tick()
    core.tick()
    core.inject(spike(4, 1))
    core.tick()
    core.inject(spike(4, 0))
    assert core.tick() == 3
    assert core.last_events == [(4, 1)]


def test_delay_63_dropped_and_counted():
    core = spike_core()
    core.inject(spike(4, 63))
    assert core.flit_errors == 1
    assert core.status & STATUS_FLIT_ERROR
    for _ in range(70):
        core.tick()
        assert not core.last_events


@pytest.mark.parametrize("word, status", [
    (pack_flit(0, 0, 2, 0, 1, 1), STATUS_FLIT_ERROR),
    (pack_flit(0, 0, 3, 0, 1, 1), STATUS_FLIT_ERROR),
    (pack_flit(0, 0, KIND_ACTIVATION, 1, 1, 1), STATUS_FLIT_ERROR),
    (pack_flit(0, 0, KIND_SPIKE, 0, 1, 0), STATUS_KIND_ERROR),
])
def test_delivery_checks_int8_mode(word, status):
    core = Core()
    core.inject(word)
    assert core.status == status
    assert core.flit_errors == 1
    assert not any(core.bank_valid[0])


def test_flit_errors_saturate_and_clear():
    core = Core()
    core.flit_errors = 0xFFFE
    core.inject(pack_flit(0, 0, 2, 0, 0, 0))
    core.inject(pack_flit(0, 0, 2, 0, 0, 0))
    assert core.read(ADDR_FLIT_ERRORS) == 0xFFFF
    core.write(ADDR_FLIT_ERRORS, 0x1234)
    assert core.read(ADDR_FLIT_ERRORS) == 0


# ---------------------------------------------------------------------------
# Timesteps, outputs and loopback
# ---------------------------------------------------------------------------

def test_stale_sum_not_reused():
    core = spike_core()
    write_weight(core, 17, 8, 60)
    core.set_record(8, threshold=100)
    core.inject(spike(17))
    core.tick()
    core.tick()
    assert core.record(8)["potential"] == 60
    assert 8 not in core.pending[0] and 8 not in core.pending[1]


def test_loopback_filed_in_next_frame():
    core = relu_core()
    write_weight(core, 0, 0, 1)
    write_weight(core, 50, 1, 2)
    core.write(WINDOW_ROUTE + 0, pack_route(1, 0, 0, 50, 0))
    core.write(WINDOW_ROUTE + 1, pack_route(1, 0, -1, 1, 0))
    core.inject(activation(0, 9))
    core.tick()
    assert core.read(WINDOW_BANK + 256 + 50) == 0
    core.tick()
    assert core.read(WINDOW_BANK + 0 + 50) == 9
    core.tick()
    core.tick()
    assert [(w, s, f.axon, f.value) for w, s, f in flits(core)] == [(4, SOUTH, 1, 18)]


def test_outputs_zero_and_disabled_not_sent():
    core = relu_core(shift=5)
    write_weight(core, 0, 0, 15)
    write_weight(core, 0, 1, 16)
    write_weight(core, 0, 2, 16)
    core.write(WINDOW_ROUTE + 0, pack_route(1, 1, 0, 0, 0))
    core.write(WINDOW_ROUTE + 1, pack_route(1, 1, 0, 1, 9))
    core.write(WINDOW_ROUTE + 2, pack_route(0, 1, 0, 2, 0))
    core.inject(activation(0, 1))
    core.tick()
    core.tick()
    assert [(f.axon, f.value, f.delay) for _, _, f in flits(core)] == [(1, 1, 0)]


def test_count_conversion_k2():
    core = spike_core()
    core.write(ADDR_CTRL, 1 | 4 | (2 << 4))
    core.set_record(0, count=253)
    core.set_record(1, threshold=1000)
    core.write(WINDOW_ROUTE + 0, pack_route(1, 0, 1, 0, 30))
    core.write(WINDOW_ROUTE + 1, pack_route(1, 0, 1, 1, 30))
    for _ in range(10):
        core.tick()
    sent = [(w, f.kind, f.delay, f.value) for w, _, f in flits(core)]
    assert sent == [(5, KIND_ACTIVATION, 0, 255), (9, KIND_ACTIVATION, 0, 4)]
    assert core.record(0)["count"] == 2


def test_output_order_ascending():
    core = relu_core()
    for neuron in (200, 3, 77):
        write_weight(core, 0, neuron, 1)
        core.write(WINDOW_ROUTE + neuron, pack_route(1, 1, 0, neuron, 0))
    core.inject(activation(0, 5))
    core.tick()
    core.tick()
    assert [f.axon for _, _, f in flits(core)] == [3, 77, 200]


def test_run_zero_ignores_ticks_and_overrun():
    core = Core()
    assert core.tick() is None
    assert core.read(ADDR_TIMESTEP) == 0
    core.write(ADDR_CTRL, 1)
    core.tick()
    assert core.tick(overrun=True) is None
    assert core.status & STATUS_OVERRUN
    assert core.read(ADDR_TIMESTEP) == 1
    assert core.window == 3


# ---------------------------------------------------------------------------
# Register port
# ---------------------------------------------------------------------------

def test_ctrl_fields_only():
    core = Core()
    core.write(ADDR_CTRL, 0xFFFFFFFE)
    assert core.read(ADDR_CTRL) == 0x1F76
    core.write(ADDR_INPUT_MODE, 0xFFFFFFFE)
    assert core.read(ADDR_INPUT_MODE) == 0


def test_weight_staging_commit_and_errors():
    core = Core()
    for sub in range(4):
        core.write(weight_address(3, 10, sub), 0x11111111 * (sub + 1))
    assert [core.read(weight_address(3, 10, sub)) for sub in range(4)] == \
        [0x11111111, 0x22222222, 0x33333333, 0x44444444]
    assert core.weight(10, 48) == 0x11 and core.weight(10, 63) == 0x44

    core.write(weight_address(3, 10, 0), 0)
    core.write(weight_address(3, 10, 1), 0)
    core.write(weight_address(3, 10, 3), 0)
    assert core.status & STATUS_STAGING_ERROR
    assert core.read(weight_address(3, 10, 0)) == 0x11111111

    core.write(ADDR_STATUS, STATUS_STAGING_ERROR)
    assert core.status == 0
    for sub in range(3):
        core.write(weight_address(2, 11, sub), 5)
    core.write(weight_address(3, 11, 0), 6)
    core.write(weight_address(2, 11, 3), 7)
    assert core.status & STATUS_STAGING_ERROR


def test_weight_staging_per_feeder():
    core = Core()
    for sub in range(3):
        core.write(weight_address(0, 1, sub), 0xA0 + sub)
    for sub in range(4):
        core.write(weight_address(2, 1, sub), 0xB0 + sub)
    core.write(weight_address(0, 1, 3), 0xA3)
    assert core.status == 0
    assert core.read(weight_address(0, 1, 3)) == 0xA3


def test_state_window_and_location():
    assert neuron_location(0) == (0, 0, 0)
    assert neuron_location(32) == (0, 0, 1)
    assert neuron_location(64) == (0, 1, 0)
    assert neuron_location(5 * 32 + 7) == (1, 14, 1)
    assert state_address(1, 63, 7) == 0x07FF
    core = Core()
    for sub in range(8):
        core.write(WINDOW_STATE + 8 * 127 + sub, 0xFF000000 | sub)
    assert core.read(0x07F8) == 0
    assert core.read(0x07FB) == 0xFF000003
    assert core.read(0x07FF) == 0xFF000007
    assert core.record(255) == {"potential": 4, "threshold": 5, "leak": 6, "reset": 7, "count": 255}


def test_input_mode_write_clears_scheduler():
    core = Core()
    core.inject(activation(1, 1))
    core.write(WINDOW_BANK + 256 + 4, 4)
    core.write(ADDR_INPUT_MODE, 0)
    assert core.read(WINDOW_BANK + 1) == 0
    assert core.read(WINDOW_BANK + 256 + 4) == 0
    core.write(ADDR_CTRL, 1)
    core.tick()
    assert core.read(ADDR_TS_EVENTS) == 0


def test_command_clear_only_when_stopped():
    core = Core()
    core.write(WINDOW_ROUTE + 5, 0x1234)
    core.write(ADDR_CTRL, 1)
    core.write(ADDR_COMMAND, 1)
    assert core.read(WINDOW_ROUTE + 5) == 0x1234
    core.write(ADDR_CTRL, 0)
    core.write(WINDOW_BANK + 5, 9)
    core.write(ADDR_COMMAND, 1)
    assert core.read(WINDOW_ROUTE + 5) == 0
    assert core.read(WINDOW_BANK + 5) == 9


def test_core_reset_keeps_memories():
    core = spike_core()
    core.write(WINDOW_ROUTE + 1, 0xCAFE)
    core.inject(spike(4, 30))
    core.write(weight_address(0, 0, 0), 1)
    core.write(ADDR_FLIT_ERRORS, 0)
    core.reset_core()
    assert core.read(ADDR_CTRL) == 0 and core.read(ADDR_INPUT_MODE) == 0
    assert core.read(WINDOW_ROUTE + 1) == 0xCAFE
    assert not any(core.bank_valid[0]) and not any(core.bank_valid[1])
    core.write(weight_address(0, 0, 3), 1)
    assert core.status & STATUS_STAGING_ERROR


# ---------------------------------------------------------------------------
# Committed cases
# ---------------------------------------------------------------------------

def test_cases_up_to_date():
    result = subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
