#!/usr/bin/env python3
# Melanite-CP reference model

import argparse
import os
import sys

TS_BITS = 20
TS_MOD = 1 << TS_BITS
TS_HALF = 1 << (TS_BITS - 1)
COUNTS_PER_CYCLE = 80
WINDOW_DEPTH = 12
LANES = 4
COUNTER_MAX = (1 << 32) - 1

# Register addresses
REG_ID = 0x0000
REG_LANE_CTRL = 0x0001
REG_LINK_CTRL = 0x0002
REG_ENERGY_WIN = 0x0003
REG_COINC_WIN = 0x0004
REG_RETENTION = 0x0005
REG_HOLDOFF = 0x0006
REG_SYNC_GUARD = 0x0007
REG_WIN_IDLE = 0x0008

# Parts built from the one RTL, by the bits of each flood grid coordinate
PARTS = {"cp": 5, "hr": 6}
CHIP_ID = {5: 0x4D430004, 6: 0x4D480001}


def grid_bits_of(part):
    """GRID_BITS of a part given by name ("cp", "hr") or by its grid bits (5, 6)."""
    text = str(part).lower()
    if text in PARTS:
        return PARTS[text]
    if text.isdigit() and int(text) in PARTS.values():
        return int(text)
    raise ValueError("unknown part %r (cp, hr, 5 or 6)" % (part,))


def map_entries(grid_bits=5):
    return 1 << (2 * grid_bits)


RESET_VALUES = {
    REG_ID: CHIP_ID[5],
    REG_LANE_CTRL: 0,
    REG_LINK_CTRL: 0,
    REG_ENERGY_WIN: 0x028A01B3,
    REG_COINC_WIN: 48,
    REG_RETENTION: 400,
    REG_HOLDOFF: 256,
    REG_SYNC_GUARD: 240,
    REG_WIN_IDLE: 1024,
}

# Reset values of Melanite-CP's earlier releases where they differ from the above
RELEASE_CHANGES = {
    "1.0": {REG_ID: 0x4D430001, REG_ENERGY_WIN: 0x028A015E, REG_SYNC_GUARD: 192},
    "1.1": {REG_ID: 0x4D430002, REG_SYNC_GUARD: 192},
    "1.2": {REG_ID: 0x4D430002, REG_SYNC_GUARD: 192},
    "1.3": {REG_ID: 0x4D430002, REG_SYNC_GUARD: 192},
    "1.4": {REG_ID: 0x4D430003},
}


def reset_values(release=None, grid_bits=5):
    values = dict(RESET_VALUES)
    values[REG_ID] = CHIP_ID[grid_bits]
    if release is not None:
        if grid_bits != 5:
            raise ValueError("release %s is a release of Melanite-CP alone" % release)
        values.update(RELEASE_CHANGES[release])
    return values


REGISTER_NAMES = {
    REG_ID: "ID",
    REG_LANE_CTRL: "LANE_CTRL",
    REG_LINK_CTRL: "LINK_CTRL",
    REG_ENERGY_WIN: "ENERGY_WIN",
    REG_COINC_WIN: "COINC_WIN",
    REG_RETENTION: "RETENTION",
    REG_HOLDOFF: "HOLDOFF",
    REG_SYNC_GUARD: "SYNC_GUARD",
    REG_WIN_IDLE: "WIN_IDLE",
}

# Counter addresses
LANE_COUNTER_NAMES = [
    "events accepted",
    "crystal map rejects",
    "energy rejects",
    "singles buffer drops",
    "singles taken by the merge",
    "framing errors",
]
CNT_LATE = 0x0060
CNT_EPOCH_DROPS = 0x0061
CNT_FORWARDED = 0x0062
CNT_PAIRS = 0x0063
CNT_MULTIPLES = 0x0064
CNT_OVERFLOWS = 0x0065
CNT_PAIR_FIFO_DROPS = 0x0066
CNT_PAIRS_SENT = 0x0067

GLOBAL_COUNTER_NAMES = {
    CNT_LATE: "merge: late singles",
    CNT_EPOCH_DROPS: "merge: epoch drops",
    CNT_FORWARDED: "window: singles forwarded",
    CNT_PAIRS: "window: pairs formed",
    CNT_MULTIPLES: "window: multiples",
    CNT_OVERFLOWS: "window: overflows",
    CNT_PAIR_FIFO_DROPS: "pair FIFO drops",
    CNT_PAIRS_SENT: "pairs sent",
}


def lane_counter_address(lane, index):
    return 0x0040 + 8 * lane + index


def counter_name(address):
    if address in GLOBAL_COUNTER_NAMES:
        return GLOBAL_COUNTER_NAMES[address]
    offset = address - 0x0040
    if 0 <= offset < 8 * LANES and offset % 8 < len(LANE_COUNTER_NAMES):
        unit = "link" if offset % 8 == 5 else "lane"
        return "%s %d: %s" % (unit, offset // 8, LANE_COUNTER_NAMES[offset % 8])
    return "0x%04X" % address


# Field packing

def pack_event(a, b, c, d, e, timestamp):
    for value in (a, b, c, d, e):
        assert 0 <= value < 4096
    assert 0 <= timestamp < TS_MOD
    return (a << 68) | (b << 56) | (c << 44) | (d << 32) | (e << 20) | timestamp


def unpack_event(word):
    return {
        "a": (word >> 68) & 0xFFF,
        "b": (word >> 56) & 0xFFF,
        "c": (word >> 44) & 0xFFF,
        "d": (word >> 32) & 0xFFF,
        "e": (word >> 20) & 0xFFF,
        "timestamp": word & (TS_MOD - 1),
    }


def pack_map(crystal, valid, spare=0):
    return (int(bool(valid)) << 15) | ((spare & 0x7F) << 8) | (crystal & 0xFF)


def unpack_map(word):
    return {"crystal": word & 0xFF, "valid": (word >> 15) & 1}


def pack_cal(gain, offset, thr0, thr1, thr2):
    assert 0 <= gain < 65536
    assert -8192 <= offset < 8192
    for thr in (thr0, thr1, thr2):
        assert 0 <= thr < 64
    return (gain << 32) | ((offset & 0x3FFF) << 18) | (thr0 << 12) | (thr1 << 6) | thr2


def unpack_cal(word):
    offset = (word >> 18) & 0x3FFF
    if offset & 0x2000:
        offset -= 0x4000
    return {
        "gain": (word >> 32) & 0xFFFF,
        "offset": offset,
        "thr0": (word >> 12) & 0x3F,
        "thr1": (word >> 6) & 0x3F,
        "thr2": word & 0x3F,
    }


MEMORY_MAP = 0
MEMORY_CAL = 1
CAL_WORDS = 256


def memory_words(memory, grid_bits=5):
    return map_entries(grid_bits) if memory == MEMORY_MAP else CAL_WORDS


def pack_load(memory, address, data, grid_bits=5):
    assert memory in (MEMORY_MAP, MEMORY_CAL) and 0 <= address < memory_words(memory, grid_bits)
    assert 0 <= data < (1 << 48)
    return (memory << 60) | (address << 48) | data


def unpack_load(word):
    return {"memory": word >> 60, "address": (word >> 48) & 0xFFF, "data": word & ((1 << 48) - 1)}


def pack_single(t, energy, crystal, layer, module):
    return (t << 22) | (energy << 12) | (crystal << 4) | (layer << 2) | module


def unpack_single(word):
    return {
        "t": (word >> 22) & (TS_MOD - 1),
        "energy": (word >> 12) & 0x3FF,
        "crystal": (word >> 4) & 0xFF,
        "layer": (word >> 2) & 0x3,
        "module": word & 0x3,
    }


def head_of_module(module):
    return (module >> 1) & 1


# Lane function

def divide(numerator, divisor, largest):
    if divisor == 0:
        return largest
    return min(largest, numerator // divisor)


def lane_event(word, module, map_words, cal_words, e_low, e_high, grid_bits=5):
    """Return every intermediate value of one event and its outcome."""
    ev = unpack_event(word)
    side = 1 << grid_bits
    front = ev["a"] + ev["b"] + ev["c"] + ev["d"]
    total = front + ev["e"]
    x = divide(side * (ev["b"] + ev["c"]), front, side - 1)
    y = divide(side * (ev["c"] + ev["d"]), front, side - 1)
    q = divide(64 * front, total, 63)
    address = (y << grid_bits) | x
    entry = unpack_map(map_words[address])
    cal = unpack_cal(cal_words[entry["crystal"]])
    energy = min(1023, (total * cal["gain"]) >> 16)
    t = (ev["timestamp"] + cal["offset"]) % TS_MOD
    layer = int(q >= cal["thr0"]) + int(q >= cal["thr1"]) + int(q >= cal["thr2"])
    result = dict(ev)
    result.update(front=front, total=total, x=x, y=y, q=q, map_address=address,
                  crystal=entry["crystal"], map_valid=entry["valid"], energy=energy,
                  t=t, layer=layer, cal=cal)
    # Check the map before the energy window, so a map reject is never an energy reject
    if not entry["valid"]:
        result["outcome"] = "map_reject"
    elif not (e_low <= energy <= e_high):
        result["outcome"] = "energy_reject"
    else:
        result["outcome"] = "single"
        result["single"] = pack_single(t, energy, entry["crystal"], layer, module)
    return result


def run_lane(events, module, map_words, cal_words, e_low, e_high, accepting=True, grid_bits=5):
    """events: list of (start_cycle, word) in link order. Returns singles and counters."""
    singles = []
    counts = [0] * len(LANE_COUNTER_NAMES)
    if accepting:
        for index, (start, word) in enumerate(events):
            r = lane_event(word, module, map_words, cal_words, e_low, e_high, grid_bits)
            counts[0] += 1
            if r["outcome"] == "map_reject":
                counts[1] += 1
            elif r["outcome"] == "energy_reject":
                counts[2] += 1
            else:
                singles.append({"word": r["single"], "t": r["t"], "lane": module,
                                "start": start, "index": len(singles), "event": index})
    counts[4] = len(singles)
    counts = [min(COUNTER_MAX, c) for c in counts]
    return singles, counts


def memory_reads(events, map_words, cal_words, grid_bits=5):
    """(memory, address) of every word the lane reads for these events.

    A map reject still reads the calibration word its map entry names. A map
    address is that of the entry, {Y, X}.
    """
    reads = set()
    for _, word in events:
        r = lane_event(word, 0, map_words, cal_words, 0, 1023, grid_bits)
        reads.add((MEMORY_MAP, r["map_address"]))
        reads.add((MEMORY_CAL, r["crystal"]))
    return reads


def load_list(events, map_words, cal_words, grid_bits=5):
    """Sparse load words for these events, sorted by memory, then address."""
    contents = {MEMORY_MAP: map_words, MEMORY_CAL: cal_words}
    return [pack_load(m, a, contents[m][a], grid_bits)
            for m, a in sorted(memory_reads(events, map_words, cal_words, grid_bits))]


# Time order

def signed_diff(a, b):
    """Signed 20-bit difference a - b."""
    return ((a - b + TS_HALF) % TS_MOD) - TS_HALF


def unwrap_times(lane_singles):
    """Give every single an absolute time.

    Singles are visited in the order their frames started (ties by lane), and each
    one is unwrapped against the previous one, so a wrap of the 20-bit timestamp
    inside a run is followed as long as neighbouring singles lie within half the
    range.
    """
    visit = sorted((s for singles in lane_singles for s in singles),
                   key=lambda s: (s["start"], s["lane"], s["index"]))
    previous = None
    for s in visit:
        if previous is None:
            s["abs"] = s["t"]
        else:
            s["abs"] = previous["abs"] + signed_diff(s["t"], previous["t"])
        previous = s


def merge_order(lane_singles, order="heads"):
    """Forward order of the merge.

    "sorted": every single of every lane sorted by absolute corrected time, lower
    lane first on a tie, then arrival order.
    "heads": the oldest head of the lane queues is taken each time, which is the
    same as "sorted" while each lane's singles are in time order, and is what the
    merge does when offsets reorder singles inside one lane (a lane queue is never
    reordered).
    """
    unwrap_times(lane_singles)
    if order == "sorted":
        everything = [s for singles in lane_singles for s in singles]
        return sorted(everything, key=lambda s: (s["abs"], s["lane"], s["index"]))
    if order != "heads":
        raise ValueError("unknown order %r" % order)
    pointers = [0] * len(lane_singles)
    result = []
    while True:
        best = None
        for lane, singles in enumerate(lane_singles):
            if pointers[lane] < len(singles):
                s = singles[pointers[lane]]
                if best is None or (s["abs"], s["lane"]) < (best["abs"], best["lane"]):
                    best = s
        if best is None:
            return result
        result.append(best)
        pointers[best["lane"]] += 1


def lanes_in_order(lane_singles):
    """True when every lane's corrected times never decrease."""
    unwrap_times(lane_singles)
    for singles in lane_singles:
        for first, second in zip(singles, singles[1:]):
            if second["abs"] < first["abs"]:
                return False
    return True


# Pair format

def crc8(value, bits, poly=0x07):
    crc = 0
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> position) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= poly
    return crc


def pack_pair88(single_a, single_b, multiple, late, epoch):
    return (single_a << 46) | (single_b << 4) | (int(multiple) << 3) | (int(late) << 2) | (int(epoch) << 1)


def unpack_pair88(word):
    return {
        "single_a": (word >> 46) & ((1 << 42) - 1),
        "single_b": (word >> 4) & ((1 << 42) - 1),
        "multiple": (word >> 3) & 1,
        "late": (word >> 2) & 1,
        "epoch": (word >> 1) & 1,
        "zero": word & 1,
    }


def pair96(word88):
    return (word88 << 8) | crc8(word88, 88)


def output_words(word96):
    """The six 16-bit words of one pair, in the order they leave."""
    return [(word96 >> (80 - 16 * i)) & 0xFFFF for i in range(6)]


# Coincidence window

class Window:
    def __init__(self, coinc_window, retention, depth=WINDOW_DEPTH, epoch=0):
        self.coinc_window = coinc_window
        self.retention = retention
        self.depth = depth
        self.epoch = epoch
        self.entries = [None] * depth
        self.forwarded = 0
        self.pairs = []
        self.multiples = 0
        self.overflows = 0
        self.late = 0
        self.last_t = None

    def forward(self, word):
        """One single S arriving from the merge. Returns the 88-bit pair or None."""
        t = (word >> 22) & (TS_MOD - 1)
        head = head_of_module(word & 3)
        late = self.last_t is not None and signed_diff(t, self.last_t) < 0
        self.last_t = t
        self.forwarded += 1
        if late:
            self.late += 1

        # Compare every valid entry, newest first
        matches = []
        for position, entry in enumerate(self.entries):
            if entry is None or entry["paired"]:
                continue
            d = signed_diff(t, entry["t"])
            if abs(d) <= self.coinc_window and entry["head"] != head:
                matches.append(position)
        incoming = {"word": word, "t": t, "head": head, "paired": False}
        pair = None
        if matches:
            partner = self.entries[matches[0]]
            partner["paired"] = True
            incoming["paired"] = True
            multiple = len(matches) >= 2
            if multiple:
                self.multiples += 1
            if head == 0:
                pair = pack_pair88(word, partner["word"], multiple, late, self.epoch)
            else:
                pair = pack_pair88(partner["word"], word, multiple, late, self.epoch)
            self.pairs.append(pair)

        # Retire entries beyond the retention
        for position, entry in enumerate(self.entries):
            if entry is not None and signed_diff(t, entry["t"]) > self.retention:
                self.entries[position] = None

        # Shift in the new single
        if self.entries[-1] is not None:
            self.overflows += 1
        self.entries = [incoming] + self.entries[:-1]
        return pair


# Whole chip

def registers_from_writes(writes, release=None, grid_bits=5):
    regs = reset_values(release, grid_bits)
    for address, data in writes:
        if address != REG_ID:
            regs[address] = data
    return regs


def settings(regs):
    energy = regs[REG_ENERGY_WIN]
    return {
        "lane_enable": regs[REG_LANE_CTRL] & 0xF,
        "link_enable": regs[REG_LINK_CTRL] & 0xF,
        "e_low": energy & 0x3FF,
        "e_high": (energy >> 16) & 0x3FF,
        "coinc_window": regs[REG_COINC_WIN] & 0xFFFF,
        "retention": regs[REG_RETENTION] & 0xFFFF,
        "holdoff": regs[REG_HOLDOFF] & 0xFFF,
        "win_idle": regs[REG_WIN_IDLE] & 0x1FFF,
    }


def run_chip(writes, maps, cals, events, order="heads", depth=WINDOW_DEPTH, release=None, grid_bits=5):
    """writes: [(address, data)]; maps, cals, events: one list per lane.

    Returns singles per lane, pairs (88-bit words in forward order) and a dict of
    counter address to value. Registers that the writes leave alone keep the
    part's present reset values, or those of an earlier release of Melanite-CP.
    """
    s = settings(registers_from_writes(writes, release, grid_bits))
    lane_singles = []
    counts = {}
    for lane in range(LANES):
        accepting = bool((s["lane_enable"] >> lane) & 1) and bool((s["link_enable"] >> lane) & 1)
        singles, lane_counts = run_lane(events[lane], lane, maps[lane], cals[lane],
                                        s["e_low"], s["e_high"], accepting, grid_bits)
        lane_singles.append(singles)
        for index, value in enumerate(lane_counts):
            counts[lane_counter_address(lane, index)] = value

    window = Window(s["coinc_window"], s["retention"], depth)
    for single in merge_order(lane_singles, order):
        window.forward(single["word"])

    counts[CNT_LATE] = window.late
    counts[CNT_EPOCH_DROPS] = 0
    counts[CNT_FORWARDED] = window.forwarded
    counts[CNT_PAIRS] = len(window.pairs)
    counts[CNT_MULTIPLES] = window.multiples
    counts[CNT_OVERFLOWS] = window.overflows
    counts[CNT_PAIR_FIFO_DROPS] = 0
    counts[CNT_PAIRS_SENT] = len(window.pairs)
    counts = {a: min(COUNTER_MAX, v) for a, v in counts.items()}
    return {"singles": [[x["word"] for x in singles] for singles in lane_singles],
            "lane_singles": lane_singles, "pairs": window.pairs, "counts": counts,
            "settings": s}


# Case files

def read_hex(path):
    """Entries of a case file after its count word."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.extend(int(token, 16) for token in text.split())
    if not words:
        raise ValueError("%s: no count word" % path)
    count = words[0]
    if len(words) - 1 != count:
        raise ValueError("%s: count %d but %d entries" % (path, count, len(words) - 1))
    return words[1:]


def write_hex(path, digits, entries, comments=None, title=None):
    lines = ["// Generated by tests/gen_cases.py, do not edit by hand"]
    if title:
        lines.append("// " + title)
    lines.append("%0*X" % (digits, len(entries)))
    for index, value in enumerate(entries):
        assert 0 <= value < (1 << (4 * digits))
        line = "%0*X" % (digits, value)
        if comments and comments[index]:
            line += " // " + comments[index]
        lines.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def case_grid_bits(directory):
    """GRID_BITS of a case, from the size of its first map file."""
    for lane in range(LANES):
        name = os.path.join(directory, "map_%d.hex" % lane)
        if os.path.exists(name):
            entries = len(read_hex(name))
            for grid_bits in PARTS.values():
                if entries == map_entries(grid_bits):
                    return grid_bits
            raise ValueError("%s: %d map entries fit no part" % (name, entries))
    raise ValueError("%s: no map file" % directory)


def load_case(directory, grid_bits=5):
    def path(name):
        return os.path.join(directory, name)

    writes = [(w >> 32, w & 0xFFFFFFFF) for w in read_hex(path("config.hex"))]
    maps, cals, events = [], [], []
    for lane in range(LANES):
        if os.path.exists(path("events_%d.hex" % lane)):
            maps.append(read_hex(path("map_%d.hex" % lane)))
            cals.append(read_hex(path("cal_%d.hex" % lane)))
            events.append([(w >> 80, w & ((1 << 80) - 1)) for w in read_hex(path("events_%d.hex" % lane))])
            if len(maps[-1]) != map_entries(grid_bits) or len(cals[-1]) != CAL_WORDS:
                raise ValueError("%s: lane %d has %d map and %d calibration words, the part %d and %d"
                                 % (directory, lane, len(maps[-1]), len(cals[-1]), map_entries(grid_bits),
                                    CAL_WORDS))
        else:
            maps.append([0] * map_entries(grid_bits))
            cals.append([0] * CAL_WORDS)
            events.append([])
    return writes, maps, cals, events


def check_load_lists(directory, writes, maps, cals, events, result, grid_bits=5):
    """Check load_k.hex against the events, then rerun with only the listed words.

    Every word left out of the load lists is corrupted for the rerun, so a read
    of an unlisted word changes the singles, pairs or counts.
    """
    failures = 0
    loaded_maps, loaded_cals = [], []
    for lane in range(LANES):
        name = os.path.join(directory, "load_%d.hex" % lane)
        if not os.path.exists(os.path.join(directory, "events_%d.hex" % lane)):
            loaded_maps.append(maps[lane])
            loaded_cals.append(cals[lane])
            continue
        if not os.path.exists(name):
            print("FAIL load_%d.hex missing" % lane)
            return 1
        entries = read_hex(name)
        keys = [(e >> 60, (e >> 48) & 0xFFF) for e in entries]
        if keys != sorted(set(keys)):
            print("FAIL load_%d.hex not sorted by memory and address, or repeats a word" % lane)
            failures += 1
        contents = {MEMORY_MAP: maps[lane], MEMORY_CAL: cals[lane]}
        for entry, (memory, address) in zip(entries, keys):
            if memory not in contents or address >= len(contents[memory]):
                print("FAIL load_%d.hex: no memory %d word %d" % (lane, memory, address))
                failures += 1
            elif entry & ((1 << 48) - 1) != contents[memory][address]:
                print("FAIL load_%d.hex: memory %d word 0x%03X differs from the full contents"
                      % (lane, memory, address))
                failures += 1
        reads = memory_reads(events[lane], maps[lane], cals[lane], grid_bits)
        missing = sorted(reads - set(keys))
        extra = sorted(set(keys) - reads)
        for memory, address in missing:
            print("FAIL load_%d.hex: memory %d word 0x%03X is read but not listed" % (lane, memory, address))
        for memory, address in extra:
            print("FAIL load_%d.hex: memory %d word 0x%03X is listed but never read" % (lane, memory, address))
        failures += len(missing) + len(extra)
        listed = set(keys)
        loaded_maps.append([w if (MEMORY_MAP, a) in listed else w ^ 0x80FF for a, w in enumerate(maps[lane])])
        loaded_cals.append([w if (MEMORY_CAL, a) in listed else w ^ ((1 << 48) - 1)
                            for a, w in enumerate(cals[lane])])
        print("     load_%d.hex: %d map words, %d calibration words"
              % (lane, sum(1 for m, _ in keys if m == MEMORY_MAP), sum(1 for m, _ in keys if m == MEMORY_CAL)))
    sparse = run_chip(writes, loaded_maps, loaded_cals, events, result["order"], release=result["release"],
                      grid_bits=grid_bits)
    for key in ("singles", "pairs", "counts"):
        if sparse[key] != result[key]:
            print("FAIL %s differ when only the listed words are loaded" % key)
            failures += 1
    return failures


def check_case(directory, order, release=None, grid_bits=None):
    """Recompute a case; grid_bits None takes the part from the size of its maps."""
    try:
        found = case_grid_bits(directory)
        if grid_bits is not None and grid_bits != found:
            raise ValueError("%s: maps of %d entries, but GRID_BITS %d asks for %d"
                             % (directory, map_entries(found), grid_bits, map_entries(grid_bits)))
        writes, maps, cals, events = load_case(directory, found)
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return False
    grid_bits = found
    result = run_chip(writes, maps, cals, events, order, release=release, grid_bits=grid_bits)
    result["order"] = order
    result["release"] = release
    failures = check_load_lists(directory, writes, maps, cals, events, result, grid_bits)
    for lane in range(LANES):
        name = os.path.join(directory, "singles_%d.hex" % lane)
        if os.path.exists(name):
            expected = read_hex(name)
            if expected != result["singles"][lane]:
                print("FAIL singles_%d.hex differs from the model" % lane)
                failures += 1
    name = os.path.join(directory, "pairs.hex")
    if os.path.exists(name) and read_hex(name) != result["pairs"]:
        print("FAIL pairs.hex differs from the model")
        failures += 1
    name = os.path.join(directory, "counts.hex")
    if os.path.exists(name):
        for word in read_hex(name):
            address, value = word >> 32, word & 0xFFFFFFFF
            if result["counts"].get(address) != value:
                print("FAIL counter %s: file %d, model %s" % (counter_name(address), value,
                                                             result["counts"].get(address)))
                failures += 1
    print("%s %s: GRID_BITS %d, %d pairs, %d singles" % ("FAIL" if failures else "PASS", directory, grid_bits,
                                                         len(result["pairs"]),
                                                         sum(len(x) for x in result["singles"])))
    return failures == 0


def describe_pair(word88):
    p = unpack_pair88(word88)
    a = unpack_single(p["single_a"])
    b = unpack_single(p["single_b"])
    full = pair96(word88)
    lines = ["A: t=%(t)d energy=%(energy)d crystal=%(crystal)d layer=%(layer)d module=%(module)d" % a,
             "B: t=%(t)d energy=%(energy)d crystal=%(crystal)d layer=%(layer)d module=%(module)d" % b,
             "multiple=%d late=%d epoch=%d crc=0x%02X" % (p["multiple"], p["late"], p["epoch"], full & 0xFF),
             "words: " + " ".join("%04X" % w for w in output_words(full))]
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Reference model of Melanite-CP and Melanite-CP HR: events to singles, the merge "
                    "order, the coincidence window and the pair format.")
    commands = parser.add_subparsers(dest="command")

    check = commands.add_parser("check", help="recompute a case directory and compare its expected files")
    check.add_argument("directories", nargs="+")
    check.add_argument("--order", choices=["heads", "sorted"], default="heads",
                       help="merge order (default: heads, equal to sorted when lanes are in time order)")
    check.add_argument("--release", choices=sorted(RELEASE_CHANGES), default=None,
                       help="reset values of an earlier Melanite-CP release for registers that the case "
                            "does not write (default: the present ones)")
    check.add_argument("--part", type=grid_bits_of, default=None,
                       help="cp, hr or the grid bits (5, 6); default: taken from the size of the maps")

    pair = commands.add_parser("pair", help="decode an 88-bit pair word and give its CRC and output words")
    pair.add_argument("word", help="22 hex digits")

    single = commands.add_parser("single", help="decode a 42-bit single")
    single.add_argument("word", help="11 hex digits")

    args = parser.parse_args(argv)
    if args.command == "check":
        ok = all([check_case(d, args.order, args.release, args.part) for d in args.directories])
        return 0 if ok else 1
    if args.command == "pair":
        print(describe_pair(int(args.word, 16)))
        return 0
    if args.command == "single":
        print(unpack_single(int(args.word, 16)))
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
