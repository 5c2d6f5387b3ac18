"""Reference model self-test"""

import pathlib
import subprocess
import sys

from rou_model import (KIND_FREE, KIND_NONE, KIND_NOT_RELEASED, OKAY, SLVERR,
                       ProtocolError, Registers, RouModel, stamp_index)

CTRL = 0x004
ERROR_COUNT = 0x01C
ERROR_LAST = 0x020

MODEL_DIR = pathlib.Path(__file__).resolve().parent


def raises(call, *args):
    try:
        call(*args)
    except ProtocolError:
        return True
    return False


def test_hash_layout():
    assert stamp_index(0, 0) == 0
    assert stamp_index(0x7FF, 0) == 0x7FF
    assert stamp_index(0, 1) == 1 << 6
    assert stamp_index(0, 1 << 5) == 1
    assert stamp_index(1 << 11, 0) == 1 << 10
    assert stamp_index(0, 1 << 11) == 1 << 9
    assert stamp_index(0, 0, key=0x5A5) == 0x5A5


def test_hash_aliases():
    x, y = 0x2A5, 0x133
    assert stamp_index(x ^ 0xC00, y) == stamp_index(x, y)
    assert stamp_index(x, y ^ 0x808) == stamp_index(x, y)
    assert stamp_index(x ^ 1, y) != stamp_index(x, y)


def test_key_moves_every_index_alike():
    pairs = [(3, 9), (0x800, 0x801), (0xFFF, 0x123)]
    for x, y in pairs:
        assert stamp_index(x, y, 0x3) ^ stamp_index(x, y) == 0x3


def test_fresh_stamp_is_ready():
    model = RouModel()
    stamp = model.stamp(1, 10, 20, 0xF)
    assert stamp.ready == 0xF
    assert stamp.tickets == [0, 0, 0, 0]


def test_uncovered_quads_are_ready_and_take_no_ticket():
    model = RouModel()
    model.stamp(1, 10, 20, 0x1)
    second = model.stamp(2, 10, 20, 0x3)
    assert second.ready == 0xE
    assert second.tickets[0] == 1
    assert second.tickets[1] == 0
    empty = model.stamp(3, 10, 20, 0x0)
    assert empty.ready == 0xF


def test_tickets_are_consecutive_at_one_index():
    model = RouModel()
    tickets = [model.stamp(edge, 7, 7, 0x4).tickets[2] for edge in range(1, 300)]
    assert tickets == [edge % 256 for edge in range(299)]


def test_retire_on_the_stamp_edge_is_seen():
    model = RouModel()
    first = model.stamp(1, 5, 5, 0xF)
    model.ticket(9, 40, 0xF)
    assert model.retire_slot(20, 40) == (KIND_NONE, [])
    second = model.stamp(20, 5, 5, 0xF)
    assert second.ready == 0xF
    assert first.retired


def test_retire_after_the_stamp_edge_wakes_it():
    model = RouModel()
    model.stamp(1, 5, 5, 0xF)
    model.ticket(9, 40, 0xF)
    second = model.stamp(20, 5, 5, 0x9)
    assert second.ready == 0x6
    kind, woken = model.retire_slot(21, 40)
    assert kind == KIND_NONE
    assert sorted(quad for _, quad in woken) == [0, 3]
    assert second.freed_by == 0
    model.ticket(28, 41, 0x6)
    assert model.release_deadline(second) == 32
    model.release(30, 41)
    assert second.release_edge == 30


def test_one_retire_completes_four_stamps():
    model = RouModel()
    model.stamp(1, 9, 9, 0xF)
    singles = [model.stamp(2 + q, 9, 9, 1 << q) for q in range(4)]
    model.ticket(9, 0, 0xF)
    for q, stamp in enumerate(singles):
        model.ticket(10 + q, 1 + q, 0xF ^ (1 << q))
    kind, woken = model.retire_slot(20, 0)
    assert kind == KIND_NONE
    assert len(woken) == 4
    assert len(model.releasable) == 4
    for ahead, slot in enumerate((1, 2, 3, 4)):
        model.release(31 + ahead, slot)


def test_protocol_errors():
    model = RouModel()
    model.stamp(1, 3, 3, 0xF)
    model.stamp(2, 3, 3, 0xF)
    model.ticket(9, 7, 0xF)
    model.ticket(10, 8, 0x0)
    assert model.retire_slot(12, 8)[0] == KIND_NOT_RELEASED
    assert model.retire_slot(13, 99)[0] == KIND_FREE
    assert model.retire_slot(14, 7)[0] == KIND_NONE
    assert model.retire_slot(15, 7)[0] == KIND_FREE
    assert model.registers.error_count == 3
    assert model.registers.error_last == (1 << 31) | (KIND_FREE << 16) | 7


def test_free_slot_is_ambiguous_with_stamps_in_flight():
    model = RouModel()
    model.stamp(1, 3, 3, 0xF)
    assert raises(model.retire_slot, 2, 5)


def test_live_slot_is_never_handed_out():
    model = RouModel()
    model.stamp(1, 3, 3, 0xF)
    model.stamp(2, 4, 4, 0xF)
    model.ticket(9, 11, 0xF)
    assert raises(model.ticket, 10, 11, 0xF)


def test_wrong_ready_bits_are_caught():
    model = RouModel()
    model.stamp(1, 3, 3, 0xF)
    model.stamp(2, 3, 3, 0xF)
    model.ticket(9, 1, 0xF)
    assert raises(model.ticket, 10, 2, 0xF)


def test_late_ticket_is_caught():
    model = RouModel()
    model.stamp(1, 3, 3, 0xF)
    assert raises(model.ticket, 11, 1, 0xF)


def test_hold_is_predicted_at_the_limit():
    model = RouModel()
    model.registers.write(0x00C, 2)
    first = model.stamp(1, 6, 6, 0x1)
    second = model.stamp(2, 6, 6, 0x1)
    third = model.stamp(3, 6, 6, 0x1)
    assert (first.held, second.held, third.held) == (0, 0, 1)


def test_key_waits_for_live_slots():
    model = RouModel()
    model.stamp(1, 3, 3, 0xF)
    model.ticket(9, 2, 0xF)
    model.write_key(0x155)
    assert model.key_pending()
    assert model.status() & 0x4
    model.retire_slot(12, 2)
    assert not model.key_pending()
    assert model.key == 0x155


def test_register_reset_values():
    registers = Registers()
    expected = {0x000: 0x524F5501, 0x004: 0x3, 0x008: 0, 0x00C: 0xFF,
                0x014: 0, 0x018: 0, 0x01C: 0, 0x020: 0}
    for address, value in expected.items():
        assert registers.read(address) == (OKAY, value)


def test_register_strobes_and_masks():
    registers = Registers()
    assert registers.write(0x008, 0xFFFFFFFF, 0x1) == OKAY
    assert registers.read(0x008) == (OKAY, 0xFF)
    assert registers.write(0x008, 0xFFFFFFFF, 0x2) == OKAY
    assert registers.read(0x008) == (OKAY, 0x7FF)
    registers.write(0x004, 0xFFFFFFFC)
    assert registers.read(0x004) == (OKAY, 0)
    registers.write(0x00C, 0x100)
    assert registers.read(0x00C) == (OKAY, 1)
    registers.write(0x00C, 0x37, 0x2)
    assert registers.read(0x00C) == (OKAY, 1)
    registers.write(0x00E, 0x37)
    assert registers.read(0x00D) == (OKAY, 0x37)


def test_register_errors_and_clears():
    registers = Registers()
    assert registers.write(0x028, 1) == SLVERR
    assert registers.read(0xFFC) == (SLVERR, 0)
    assert registers.write(0x000, 0) == OKAY
    assert registers.read(0x000)[1] == Registers.ID
    registers.count_error(3, 17)
    registers.count_stall()
    assert registers.read(0x01C) == (OKAY, 1)
    registers.write(0x01C, 0x1234, 0x0)
    registers.write(0x020, 0, 0x0)
    registers.write(0x014, 0xFFFFFFFF)
    assert registers.read(0x01C) == (OKAY, 0)
    assert registers.read(0x020) == (OKAY, 0)
    assert registers.read(0x014) == (OKAY, 0)


def test_count_enable_stops_counters():
    registers = Registers()
    registers.write(0x004, 0x1)
    registers.count_stall()
    registers.count_hold()
    assert registers.stall_cycles == 0
    assert registers.hold_cycles == 0


def stopped_edges(model, first, last):
    return [edge for edge in range(first, last + 1) if model.ingress_stopped(edge)]


def armed_model():
    model = RouModel(stepping="A1")
    model.write_register(5, CTRL, 0x7)
    return model


def test_a1_id_and_error_stop_read_back():
    registers = Registers("A1")
    assert registers.read(0x000) == (OKAY, 0x524F5502)
    assert registers.read(CTRL) == (OKAY, 0x3)
    registers.write(CTRL, 0xFFFFFFFF)
    assert registers.read(CTRL) == (OKAY, 0x7)
    registers.write(CTRL, 0x0, 0xE)
    assert registers.read(CTRL) == (OKAY, 0x7)
    registers.write(CTRL, 0x3)
    assert registers.read(CTRL) == (OKAY, 0x3)
    assert not registers.error_stop


def test_a0_ignores_error_stop():
    model = RouModel()
    assert model.registers.read(0x000) == (OKAY, 0x524F5501)
    model.write_register(5, CTRL, 0x7)
    assert model.registers.read(CTRL) == (OKAY, 0x3)
    model.retire_slot(20, 9)
    assert stopped_edges(model, 20, 60) == []
    model.stamp(30, 1, 1, 0xF)


def test_unknown_stepping_is_refused():
    try:
        RouModel(stepping="B0")
    except ValueError:
        return
    assert False


def test_a1_stop_off_leaves_ingress_alone():
    model = RouModel(stepping="A1")
    model.retire_slot(20, 9)
    assert model.registers.error_last >> 31
    assert stopped_edges(model, 20, 60) == []


def test_a1_rejected_retire_stops_from_n_plus_6():
    model = armed_model()
    model.retire_slot(20, 9)
    assert stopped_edges(model, 20, 40) == list(range(26, 41))
    model.stamp(25, 1, 1, 0xF)
    assert raises(model.stamp, 26, 2, 2, 0xF)


def test_a1_clear_lifts_the_stop_two_edges_later():
    model = armed_model()
    model.retire_slot(20, 9)
    model.write_register(50, ERROR_LAST, 0)
    assert stopped_edges(model, 40, 60) == list(range(40, 52))
    model.stamp(52, 1, 1, 0xF)


def test_a1_error_stop_written_to_0_lifts_the_stop():
    model = armed_model()
    model.retire_slot(20, 9)
    model.write_register(50, CTRL, 0x3)
    assert stopped_edges(model, 40, 60) == list(range(40, 52))
    assert model.registers.error_last >> 31


def test_a1_error_stop_written_with_error_set():
    model = RouModel(stepping="A1")
    model.retire_slot(20, 9)
    model.write_register(40, CTRL, 0x7)
    assert stopped_edges(model, 20, 50) == list(range(42, 51))


def test_a1_clear_at_the_record_edge_wins():
    model = armed_model()
    model.retire_slot(20, 9)
    model.write_register(24, ERROR_LAST, 0x1234)
    assert model.registers.error_last == 0
    assert model.registers.error_count == 1
    assert stopped_edges(model, 20, 60) == []


def test_a1_record_after_the_clear_stands():
    model = armed_model()
    model.retire_slot(20, 9)
    model.write_register(23, ERROR_LAST, 0)
    assert model.registers.error_last == (1 << 31) | (KIND_FREE << 16) | 9
    assert stopped_edges(model, 20, 40) == list(range(26, 41))


def test_a1_record_before_the_clear_stops_briefly():
    model = armed_model()
    model.retire_slot(20, 9)
    model.write_register(25, ERROR_LAST, 0)
    assert model.registers.error_last == 0
    assert stopped_edges(model, 20, 40) == [26]


def test_a1_count_clear_keeps_later_records():
    model = armed_model()
    model.retire_slot(20, 9)
    model.retire_slot(21, 10)
    model.write_register(24, ERROR_COUNT, 0)
    assert model.registers.error_count == 1
    assert stopped_edges(model, 20, 30) == list(range(26, 31))


def test_a1_core_reset_ends_the_stop():
    model = armed_model()
    model.retire_slot(20, 9)
    model.reset()
    assert model.registers.read(CTRL) == (OKAY, 0x3)
    assert model.registers.error_last == 0
    assert stopped_edges(model, 0, 40) == []


def test_cases_are_current():
    result = subprocess.run([sys.executable, str(MODEL_DIR / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    for name, test in tests:
        test()
        print(f"{name}: pass")
    print(f"{len(tests)} model tests pass")
