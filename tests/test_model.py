#!/usr/bin/env python3
# Melanite-CP reference model checks

import os
import shutil
import sys
import tempfile
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "model"))

import melanite_model as model  # noqa: E402


def plain_map():
    return [model.pack_map((address >> 6) * 16 + ((address & 31) >> 1), True) for address in range(1024)]


def single(t, lane, crystal=1, energy=511, layer=0):
    return model.pack_single(t % model.TS_MOD, energy, crystal, layer, lane)


def test_hand_computed_event():
    map_words = [model.pack_map(0, False)] * 1024
    map_words[(22 << 5) | 16] = model.pack_map(7, True, 0x55)
    cal_words = [0] * 256
    cal_words[7] = model.pack_cal(32768, -5, 10, 32, 40)
    word = model.pack_event(100, 200, 300, 400, 1000, 3)
    r = model.lane_event(word, 2, map_words, cal_words, 0, 1023)
    assert (r["front"], r["total"]) == (1000, 2000)
    assert (r["x"], r["y"], r["q"]) == (16, 22, 32)
    assert r["crystal"] == 7 and r["outcome"] == "single"
    assert r["energy"] == 1000
    assert r["t"] == model.TS_MOD - 2
    assert r["layer"] == 2
    assert r["single"] == ((model.TS_MOD - 2) << 22) | (1000 << 12) | (7 << 4) | (2 << 2) | 2


def test_divider_saturation_and_zero_divisors():
    map_words = [model.pack_map(0, True)] * 1024
    cal_words = [model.pack_cal(65535, 0, 0, 0, 0)] * 256
    zero = model.lane_event(model.pack_event(0, 0, 0, 0, 0, 0), 0, map_words, cal_words, 0, 1023)
    assert (zero["x"], zero["y"], zero["q"], zero["energy"]) == (31, 31, 63, 0)
    back_only = model.lane_event(model.pack_event(0, 0, 0, 0, 77, 0), 0, map_words, cal_words, 0, 1023)
    assert (back_only["x"], back_only["y"], back_only["q"]) == (31, 31, 0)
    # B + C = F gives 32, and E = 0 gives 64; both stop at the largest quotient
    edge = model.lane_event(model.pack_event(0, 10, 20, 0, 0, 0), 0, map_words, cal_words, 0, 1023)
    assert (edge["x"], edge["y"], edge["q"]) == (31, 21, 63)
    full = model.lane_event(model.pack_event(4095, 4095, 4095, 4095, 4095, 0), 0, map_words, cal_words, 0, 1023)
    assert (full["front"], full["total"], full["energy"]) == (16380, 20475, 1023)
    assert (full["x"], full["y"], full["q"]) == (16, 16, 51)


def test_map_reject_and_energy_window():
    map_words = [model.pack_map(3, False)] * 1024
    cal_words = [model.pack_cal(65536 // 4, 0, 0, 0, 0)] * 256
    word = model.pack_event(1000, 1000, 1000, 1000, 0, 0)
    assert model.lane_event(word, 0, map_words, cal_words, 0, 1023)["outcome"] == "map_reject"
    map_words = [model.pack_map(3, True)] * 1024
    assert model.lane_event(word, 0, map_words, cal_words, 1000, 1000)["outcome"] == "single"
    assert model.lane_event(word, 0, map_words, cal_words, 1001, 1023)["outcome"] == "energy_reject"
    assert model.lane_event(word, 0, map_words, cal_words, 0, 999)["outcome"] == "energy_reject"


def test_reset_values_by_release():
    for release, revision, e_low, guard in (("1.4", 3, 435, 240), ("1.3", 2, 435, 192), ("1.1", 2, 435, 192),
                                            ("1.0", 1, 350, 192), (None, 4, 435, 240)):
        values = model.reset_values(release)
        assert values[model.REG_ID] >> 16 == 0x4D43
        assert (values[model.REG_ID] >> 8) & 0xFF == 0
        assert values[model.REG_ID] & 0xFF == revision
        assert values[model.REG_SYNC_GUARD] == guard
        assert model.registers_from_writes([(model.REG_ID, 0)], release)[model.REG_ID] == values[model.REG_ID]
        energy = model.settings(values)
        assert (energy["e_low"], energy["e_high"]) == (e_low, 650)
    assert model.reset_values() == model.RESET_VALUES
    assert model.reset_values("1.1")[model.REG_ENERGY_WIN] == 0x028A01B3
    assert model.reset_values("1.0")[model.REG_ENERGY_WIN] == 0x028A015E


def test_reset_values_by_part():
    hr = model.reset_values(grid_bits=model.grid_bits_of("hr"))
    assert hr[model.REG_ID] == 0x4D480001
    assert {a: v for a, v in hr.items() if a != model.REG_ID} == \
        {a: v for a, v in model.reset_values().items() if a != model.REG_ID}
    assert model.reset_values(grid_bits=model.grid_bits_of("cp"))[model.REG_ID] == 0x4D430004
    assert [model.grid_bits_of(p) for p in ("cp", "HR", "5", 6)] == [5, 6, 5, 6]
    for bad in ("hd", 7, "1.4"):
        try:
            model.grid_bits_of(bad)
        except ValueError:
            continue
        raise AssertionError("part %r accepted" % (bad,))
    try:
        model.reset_values("1.4", grid_bits=6)
    except ValueError:
        pass
    else:
        raise AssertionError("a Melanite-CP release accepted for HR")


def test_reset_energy_window():
    # A gain of one half gives energy = total / 2; ENERGY_WIN is never written
    map_words = [model.pack_map(0, True)] * 1024
    cal_words = [model.pack_cal(32768, 0, 0, 0, 0)] * 256
    writes = [(model.REG_LANE_CTRL, 1), (model.REG_LINK_CTRL, 1)]
    for release, e_low in (("1.1", 435), ("1.0", 350)):
        energies = [e_low - 1, e_low, 650, 651]
        events = [(10 * i, model.pack_event(150, 150, 150, 150, 2 * e - 600, 1000 + 600 * i))
                  for i, e in enumerate(energies)]
        result = model.run_chip(writes, [map_words] * 4, [cal_words] * 4, [events, [], [], []],
                                release=release)
        kept = [model.unpack_single(w)["energy"] for w in result["singles"][0]]
        assert kept == [e_low, 650], (release, kept)
        assert result["counts"][model.lane_counter_address(0, 2)] == 2


def test_hr_position_and_map_address():
    map_words = [model.pack_map(0, False)] * 4096
    cal_words = [model.pack_cal(32768, 0, 0, 0, 0)] * 256

    # B + C = 300 and C + D = 700 of F = 1000 give X = floor(19.2), Y = floor(44.8)
    word = model.pack_event(100, 200, 100, 600, 1000, 3)
    map_words[(44 << 6) | 19] = model.pack_map(9, True)
    r = model.lane_event(word, 1, map_words, cal_words, 0, 1023, grid_bits=6)
    assert (r["x"], r["y"], r["map_address"], r["crystal"]) == (19, 44, (44 << 6) | 19, 9)
    assert r["outcome"] == "single"
    cp = model.lane_event(word, 1, map_words[:1024], cal_words, 0, 1023)
    assert (cp["x"], cp["y"], cp["map_address"]) == (9, 22, (22 << 5) | 9)

    # Zero divisor and quotients at 63 and 64
    zero = model.lane_event(model.pack_event(0, 0, 0, 0, 0, 0), 0, map_words, cal_words, 0, 1023, grid_bits=6)
    assert (zero["x"], zero["y"], zero["q"], zero["map_address"]) == (63, 63, 63, 4095)
    edge = model.lane_event(model.pack_event(0, 10, 20, 0, 0, 0), 0, map_words, cal_words, 0, 1023, grid_bits=6)
    assert (edge["x"], edge["y"]) == (63, 42)
    near = model.lane_event(model.pack_event(1, 63, 0, 0, 0, 0), 0, map_words, cal_words, 0, 1023, grid_bits=6)
    assert (near["x"], near["y"]) == (63, 0)
    below = model.lane_event(model.pack_event(2, 126, 0, 0, 0, 0), 0, map_words, cal_words, 0, 1023, grid_bits=6)
    assert (below["x"], below["map_address"]) == (63, 63)
    step = model.lane_event(model.pack_event(65, 63, 0, 0, 0, 0), 0, map_words, cal_words, 0, 1023, grid_bits=6)
    assert step["x"] == 31


def test_hr_load_list():
    map_words = [model.pack_map(0, True)] * 4096
    cal_words = [model.pack_cal(1000 + c, 0, 0, 0, 0) for c in range(256)]
    events = [(0, model.pack_event(0, 0, 0, 0, 0, 0))]
    assert model.memory_reads(events, map_words, cal_words, 6) == {(0, 4095), (1, 0)}
    assert model.unpack_load(model.pack_load(0, 4095, 0x8001, 6)) == {"memory": 0, "address": 4095, "data": 0x8001}
    try:
        model.pack_load(0, 1024, 0, 5)
    except AssertionError:
        pass
    else:
        raise AssertionError("map address 1024 accepted for Melanite-CP")


def test_case_check_fails_on_a_changed_single():
    for part in ("cases", "cases_hr"):
        source = os.path.join(ROOT, "tests", part, "lane_thresholds")
        with tempfile.TemporaryDirectory() as scratch:
            copy = os.path.join(scratch, "case")
            shutil.copytree(source, copy)
            assert model.check_case(copy, "heads")
            name = os.path.join(copy, "singles_0.hex")
            lines = open(name).read().splitlines()
            index = next(i for i, line in enumerate(lines) if not line.startswith("//")) + 1
            lines[index] = "%011X" % (int(lines[index], 16) ^ (1 << 12))
            with open(name, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            assert not model.check_case(copy, "heads")
            assert not model.check_case(source, "heads", grid_bits=11 - model.case_grid_bits(source))


def test_load_list():
    map_words = [model.pack_map(0, True)] * 1024
    map_words[(22 << 5) | 16] = model.pack_map(7, False)
    cal_words = [model.pack_cal(1000 + c, 0, 0, 0, 0) for c in range(256)]
    events = [(0, model.pack_event(100, 200, 300, 400, 1000, 3)), (10, model.pack_event(0, 0, 0, 0, 0, 0)),
              (20, model.pack_event(100, 200, 300, 400, 50, 9))]
    # The map reject at (16, 22) still reads calibration word 7
    assert model.memory_reads(events, map_words, cal_words) == {(0, 720), (0, 1023), (1, 7), (1, 0)}
    words = model.load_list(events, map_words, cal_words)
    assert words == [model.pack_load(0, 720, map_words[720]), model.pack_load(0, 1023, map_words[1023]),
                     model.pack_load(1, 0, cal_words[0]), model.pack_load(1, 7, cal_words[7])]
    assert words[3] == (1 << 60) | (7 << 48) | cal_words[7]
    assert model.unpack_load(words[1]) == {"memory": 0, "address": 1023, "data": map_words[1023]}


def test_crc8():
    assert model.crc8(int.from_bytes(b"123456789", "big"), 72) == 0xF4
    assert model.crc8(0x01, 8) == 0x07
    assert model.crc8(0x80, 8) == 0x89
    assert model.crc8(0, 88) == 0


def test_pair_words():
    word88 = model.pack_pair88(single(800, 0), single(805, 2), 0, 1, 0)
    word96 = model.pair96(word88)
    assert word96 >> 8 == word88
    assert model.crc8(word96, 96) == 0
    words = model.output_words(word96)
    assert len(words) == 6 and words[0] == word96 >> 80 and words[5] == word96 & 0xFFFF
    assert sum(w << (80 - 16 * i) for i, w in enumerate(words)) == word96


def test_r3_sequence():
    for retention, expected in ((610, 1), (10, 0)):
        window = model.Window(10, retention)
        window.forward(single(805, 2))
        window.forward(single(1300, 0))
        pair = window.forward(single(800, 0))
        assert len(window.pairs) == expected
        if expected:
            fields = model.unpack_pair88(pair)
            assert model.unpack_single(fields["single_a"])["t"] == 800
            assert model.unpack_single(fields["single_b"])["t"] == 805
            assert (fields["multiple"], fields["late"], window.late) == (0, 1, 1)


def test_multiple_takes_newest():
    window = model.Window(48, 400)
    window.forward(single(100, 0))
    window.forward(single(105, 1))
    pair = window.forward(single(103, 2))
    fields = model.unpack_pair88(pair)
    assert model.unpack_single(fields["single_a"])["t"] == 105
    assert fields["multiple"] == 1 and window.multiples == 1
    pair = window.forward(single(101, 3))
    fields = model.unpack_pair88(pair)
    assert model.unpack_single(fields["single_a"])["t"] == 100
    assert fields["multiple"] == 0 and window.multiples == 1
    # Same head and paired entries never match
    assert window.forward(single(104, 0)) is None


def test_retire_and_overflow():
    window = model.Window(48, 400, depth=16)
    for i in range(17):
        window.forward(single(1000 + i, 0))
    assert window.overflows == 1
    window = model.Window(48, 400, depth=16)
    for i in range(17):
        window.forward(single(1000 + 401 * i, 0))
    assert window.overflows == 0


def test_merge_order_across_wrap():
    lanes = [[{"word": single(model.TS_MOD - 10, 0), "t": model.TS_MOD - 10, "lane": 0, "start": 0, "index": 0}],
             [{"word": single(5, 1), "t": 5, "lane": 1, "start": 1, "index": 0}],
             [{"word": single(model.TS_MOD - 10, 2), "t": model.TS_MOD - 10, "lane": 2, "start": 3, "index": 0}],
             []]
    order = [s["lane"] for s in model.merge_order(lanes, "sorted")]
    assert order == [0, 2, 1]
    assert [s["lane"] for s in model.merge_order(lanes, "heads")] == order


def main():
    tests = [(name, f) for name, f in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
            print("PASS %s" % name)
        except Exception:
            failures += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
