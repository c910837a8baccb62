#!/usr/bin/env python3
# Melanite-CP test-case generator

import argparse
import bisect
import os
import random
import shutil
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))

import melanite_model as model  # noqa: E402

CASES_DIRS = {5: os.path.join(HERE, "cases"), 6: os.path.join(HERE, "cases_hr")}
PART_TITLES = {5: None, 6: "Melanite-CP HR, GRID_BITS 6, maps of 4,096 entries"}
CPC = model.COUNTS_PER_CYCLE
MODULE_BOUND = 150
MODULE_EARLIEST = 20
DEAD_TIME = 5 * CPC


# Register writes

def reg(address, data):
    return (address, data)


def energy_window(e_low, e_high):
    return reg(model.REG_ENERGY_WIN, (e_high << 16) | e_low)


def enables(lanes, links):
    return [reg(model.REG_LANE_CTRL, lanes), reg(model.REG_LINK_CTRL, links)]


# Sums for a wanted position, depth ratio and energy

def split_front(rng, x, y, front, grid_bits=5):
    side = 1 << grid_bits
    s1 = ((2 * x + 1) * front) // (2 * side)
    s2 = ((2 * y + 1) * front) // (2 * side)
    if model.divide(side * s1, front, side - 1) != x or model.divide(side * s2, front, side - 1) != y:
        return None
    low = max(0, s1 + s2 - front, s1 - 4095, s2 - 4095)
    high = min(4095, s1, s2, 4095 - front + s1 + s2)
    if low > high:
        return None
    c = rng.randint(low, high)
    return (front - s1 - s2 + c, s1 - c, c, s2 - c)


def sums_for(rng, x, y, front, back, grid_bits=5):
    if front > 16380 or back > 4095 or front <= 0 or back < 0:
        return None
    corners = split_front(rng, x, y, front, grid_bits)
    if corners is None:
        return None
    return corners + (back,)


def sums_for_energy(rng, x, y, gain, energy, grid_bits=5):
    for _ in range(100):
        total = (energy * 65536 + rng.randrange(65536)) // max(gain, 1)
        front = max(int(round(total * rng.uniform(0.40, 0.92))), total - 4095)
        sums = sums_for(rng, x, y, front, total - front, grid_bits)
        if sums is not None:
            return sums
    raise RuntimeError("no sums for energy %d at (%d, %d)" % (energy, x, y))


def event_word(sums, timestamp):
    return model.pack_event(*sums, timestamp % model.TS_MOD)


# Memories of the top cases

class LaneMemories:
    """Full map and calibration contents, of which the events use only a few positions.

    The top testbench loads over SPI only the words that the events read, so the
    events of one lane use `positions` map words, in runs of four consecutive
    addresses that give two consecutive crystals each, so the load can use the
    auto-increment. The invalid entries name crystals of the valid ones, so no
    other calibration word is read. A crystal covers 2 x 2 grid positions in
    Melanite-CP and 4 x 4 in HR.
    """

    def __init__(self, rng, offset_low, offset_high, invalid_fraction, offsets=None, positions=16, grid_bits=5):
        self.grid_bits = grid_bits
        self.side = 1 << grid_bits
        self.shift = grid_bits - 4
        self.map_words = []
        for y in range(self.side):
            for x in range(self.side):
                crystal = (y >> self.shift) * 16 + (x >> self.shift)
                valid = rng.random() >= invalid_fraction
                spare = rng.randrange(128) if rng.random() < 0.1 else 0
                if not valid:
                    crystal = rng.randrange(256)
                self.map_words.append(model.pack_map(crystal, valid, spare))
        self.cal_words = []
        for crystal in range(256):
            gain = int(round(511 * 65536 / (6000 * rng.uniform(0.9, 1.1))))
            if offsets is not None:
                offset = offsets.get(crystal, 0)
            else:
                offset = rng.randint(offset_low, offset_high)
            thresholds = (rng.randint(24, 30), rng.randint(34, 40), rng.randint(44, 50))
            self.cal_words.append(model.pack_cal(gain, offset, *thresholds))

        # Choose the positions the events use, a few of them invalid. An HR run
        # starts in the middle of a map word, so it holds two entries of each
        # of two crystals and reaches two words.
        first = 0 if self.shift == 1 else 2
        starts = rng.sample([(x, y) for y in range(self.side) for x in range(first, self.side - first, 4)],
                            positions // 4)
        cells = [(x + i, y) for x, y in starts for i in range(4)]
        rng.shuffle(cells)
        invalid = max(2, round(invalid_fraction * positions)) if invalid_fraction > 0 else 0
        self.invalid_cells = cells[:invalid]
        self.valid_cells = cells[invalid:]
        for x, y in self.valid_cells:
            self.map_words[self.index((x, y))] = model.pack_map((y >> self.shift) * 16 + (x >> self.shift), True,
                                                                self.map_words[self.index((x, y))] >> 8)
        crystals = sorted({self.crystal(cell) for cell in self.valid_cells})
        for x, y in self.invalid_cells:
            self.map_words[self.index((x, y))] = model.pack_map(rng.choice(crystals), False,
                                                                self.map_words[self.index((x, y))] >> 8)

    def index(self, cell):
        return cell[1] * self.side + cell[0]

    def crystal(self, cell):
        return model.unpack_map(self.map_words[self.index(cell)])["crystal"]

    def offset(self, cell):
        return model.unpack_cal(self.cal_words[self.crystal(cell)])["offset"]

    def gain(self, cell):
        return model.unpack_cal(self.cal_words[self.crystal(cell)])["gain"]

    def set_offset(self, cell, offset):
        fields = model.unpack_cal(self.cal_words[self.crystal(cell)])
        self.cal_words[self.crystal(cell)] = model.pack_cal(fields["gain"], offset, fields["thr0"],
                                                            fields["thr1"], fields["thr2"])


def offset_span(frames_by_lane):
    """Span of the offsets in the calibration words that the frames read."""
    offsets = [f["offset"] for frames in frames_by_lane for f in frames]
    return max(offsets) - min(offsets)


def photopeak_energy(rng, compton_fraction=0.25):
    if rng.random() < compton_fraction:
        return rng.randint(150, 480)
    return max(0, min(1023, int(round(rng.gauss(511, 30)))))


def new_hit(rng, memories, map_reject=0.03, compton_fraction=0.25, cell=None):
    """Sums of one detected photon, without its timestamp."""
    if cell is None:
        if memories.invalid_cells and rng.random() < map_reject:
            cell = rng.choice(memories.invalid_cells)
        else:
            cell = rng.choice(memories.valid_cells)
    valid = cell in memories.valid_cells
    energy = photopeak_energy(rng, compton_fraction)
    sums = sums_for_energy(rng, cell[0], cell[1], memories.gain(cell), energy, memories.grid_bits)
    return {"cell": cell, "sums": sums, "offset": memories.offset(cell), "valid": valid}


# Frame schedules of the top cases (times in counts from traffic start)

def full_rate_lane(rng, memories, count, phase, first=0, hit_options=None):
    """A frame every 10 link cycles, each timestamp 20 to 150 cycles before its frame."""
    hit_options = hit_options or {}
    delay = rng.randint(40, 120)
    frames = []
    for i in range(count):
        start = first + phase + 10 * i
        delay = min(135, max(30, delay + rng.randint(-3, 3)))
        raw = (start - delay) * CPC + rng.randrange(CPC)
        hit = new_hit(rng, memories, **hit_options)
        hit.update(start=start, raw=raw, partner=None)
        frames.append(hit)
    return frames


def corrected(frame):
    return frame["raw"] + frame["offset"]


def place_partner(rng, frames_b, target_corrected, jitter, keep_start=True):
    """Move one frame of lane B so that its corrected time meets a target.

    The frame keeps its start cycle, the module bound and the dead time to its
    neighbours, so the lane's corrected times stay in order.
    """
    raws = [f["raw"] for f in frames_b]
    guess = bisect.bisect_left(raws, target_corrected)
    for j in sorted(range(guess - 2, guess + 3), key=lambda k: abs(k - guess)):
        if not 0 <= j < len(frames_b):
            continue
        frame = frames_b[j]
        if frame["partner"] is not None or not frame["valid"]:
            continue
        raw = target_corrected + rng.randint(-jitter, jitter) - frame["offset"]
        if keep_start:
            delay = frame["start"] * CPC - raw
            if not (MODULE_EARLIEST + 1) * CPC <= delay <= (MODULE_BOUND - 1) * CPC:
                continue
        if j > 0 and raw - frames_b[j - 1]["raw"] < DEAD_TIME:
            continue
        if j + 1 < len(frames_b) and frames_b[j + 1]["raw"] - raw < DEAD_TIME:
            continue
        frame["raw"] = raw
        return frame
    return None


def make_coincidences(rng, lanes_frames, a_lanes, b_lanes, fraction, jitter=20, pairing=None, keep_start=True):
    """Give a fraction of head-A frames a partner on head B. Returns the pairs made."""
    candidates = [f for lane in a_lanes for f in lanes_frames[lane] if f["valid"]]
    rng.shuffle(candidates)
    total = sum(len(lanes_frames[k]) for k in a_lanes + b_lanes)
    wanted = int(fraction * total / 2)
    made = 0
    for frame in candidates:
        if made >= wanted:
            break
        if frame["partner"] is not None:
            continue
        lane_a = frame["lane"]
        choices = [pairing[lane_a]] if pairing else list(b_lanes)
        rng.shuffle(choices)
        for lane_b in choices:
            partner = place_partner(rng, lanes_frames[lane_b], corrected(frame), jitter, keep_start)
            if partner is not None:
                frame["partner"] = partner
                partner["partner"] = frame
                made += 1
                break
    return made


def mirror_lane(rng, memories, frames_a, lane, phase_shift, jitter=20, hit_options=None):
    """Frames of a head-B module that sees a partner of every head-A frame."""
    hit_options = hit_options or {}
    frames = []
    for frame in frames_a:
        hit = new_hit(rng, memories, **hit_options)
        hit.update(start=frame["start"] + phase_shift, lane=lane, partner=frame,
                   raw=corrected(frame) + rng.randint(-jitter, jitter) - hit["offset"])
        frame["partner"] = hit
        frames.append(hit)
    return frames


def singles_of(hits, memories, e_low, e_high):
    """Detections that give a single, sorted by corrected time."""
    singles = []
    for lane, lane_hits in enumerate(hits):
        for hit in lane_hits:
            word = event_word(hit["sums"], 0)
            outcome = model.lane_event(word, lane, memories[lane].map_words, memories[lane].cal_words,
                                       e_low, e_high, memories[lane].grid_bits)["outcome"]
            if outcome == "single":
                singles.append(hit)
    return sorted(singles, key=corrected)


def drop_hits(hits, drop):
    for lane in range(len(hits)):
        hits[lane] = [h for h in hits[lane] if id(h) not in drop]
    return len(drop)


def remove_ambiguity(hits, memories, e_low, e_high, coinc_window):
    """Drop detections so that no group of singles within W holds more than two.

    A group of two has at most one possible pair, which every forward order
    finds, so the pairs do not depend on the order.
    """
    drop = set()
    group = []
    for hit in singles_of(hits, memories, e_low, e_high) + [None]:
        if hit is not None and group and corrected(hit) - corrected(group[-1]) <= coinc_window:
            group.append(hit)
            continue
        if len(group) > 2:
            keep = [h for h in group if h["partner"] in group][:2] or group[:2]
            drop.update(id(h) for h in group if h not in keep)
        group = [hit]
    return drop_hits(hits, drop)


def limit_window_fill(hits, memories, e_low, e_high, depth, interval):
    """Drop detections so that fewer than `depth` singles lie within `interval` counts.

    The window then never shifts out a live entry. The interval must cover R
    plus the lateness that offsets cause, because the merge does not forward in
    time order then.
    """
    drop = set()
    kept = []
    for hit in singles_of(hits, memories, e_low, e_high):
        if len(kept) >= depth - 1 and corrected(hit) - corrected(kept[-(depth - 1)]) <= interval:
            drop.add(id(hit))
        else:
            kept.append(hit)
    return drop_hits(hits, drop)


def queued_lane(rng, detections, min_delay=MODULE_EARLIEST, extra_delay=0):
    """Frames of one module that sends its detections in order, one frame per 10 cycles.

    A detection that would start its frame later than the module bound is
    discarded by the module. Returns the frames and the largest queueing delay.
    """
    frames = []
    worst = 0
    last_start = None
    for hit in sorted(detections, key=lambda h: h["raw"]):
        if frames and hit["raw"] - frames[-1]["raw"] < DEAD_TIME:
            continue
        start = -(-hit["raw"] // CPC) + min_delay + (rng.randint(0, extra_delay) if extra_delay else 0)
        if last_start is not None:
            start = max(start, last_start + 10)
        if start * CPC - hit["raw"] > MODULE_BOUND * CPC:
            continue
        worst = max(worst, start - hit["raw"] // CPC)
        hit["start"] = start
        frames.append(hit)
        last_start = start
    return frames, worst


def detections(rng, memories, mean_gap, duration, lane, hit_options=None):
    """Detections of one module: a dead time of 5 cycles plus an exponential gap."""
    hit_options = hit_options or {}
    hits = []
    now = rng.uniform(0, mean_gap)
    while now < duration:
        hit = new_hit(rng, memories, **hit_options)
        hit.update(raw=int(now * CPC), partner=None, lane=lane)
        hits.append(hit)
        now += DEAD_TIME / CPC + 1 + rng.expovariate(1.0 / (mean_gap - DEAD_TIME / CPC - 1))
    return hits


def frames_to_events(frames, base):
    return [(f["start"], event_word(f["sums"], base + f["raw"])) for f in frames]


# Timing estimate of the merge

def estimate_merge(case, result):
    """Cycle estimate of the merge, window and output link under the case's settings.

    Arrival at the merge is taken as frame start plus 27 cycles (frame, crossing,
    lane). It checks the case's premises (time order, no late single, short
    buffer queues, no idle clear), not the chip's exact cycles.
    """
    s = result["settings"]
    lanes = [k for k in range(model.LANES) if (s["lane_enable"] >> k) & 1]
    queues = {k: [(x["start"] + 27, x) for x in result["lane_singles"][k]] for k in lanes}
    arrivals = {k: [a for a, _ in queues[k]] for k in lanes}
    position = {k: 0 for k in lanes}
    order = []
    pair_fifo = 0
    output_busy = 0
    window = model.Window(s["coinc_window"], s["retention"])
    last_forward = None
    longest_idle = 0
    worst_queue = 0
    holdoff_forwards = 0
    fullest_fifo = 0
    held_back = 0
    first_pair = last_pair_sent = None
    pairs_sent = 0
    total = sum(len(q) for q in queues.values())
    cycle = 0
    while len(order) < total or pair_fifo or output_busy:
        # Send pairs
        if output_busy:
            output_busy -= 1
        if not output_busy and pair_fifo:
            pair_fifo -= 1
            output_busy = 6
            pairs_sent += 1
            first_pair = cycle if first_pair is None else first_pair
            last_pair_sent = cycle

        # Forward the oldest head
        heads = {}
        for k in lanes:
            queue = queues[k]
            if position[k] < len(queue) and queue[position[k]][0] <= cycle:
                heads[k] = queue[position[k]]
            worst_queue = max(worst_queue, bisect.bisect_right(arrivals[k], cycle) - position[k])
        fullest_fifo = max(fullest_fifo, pair_fifo)
        if heads and pair_fifo >= 8:
            held_back += 1
        if heads and pair_fifo < 8:
            lane = min(heads, key=lambda k: (heads[k][1]["abs"], k))
            arrival, single = heads[lane]
            full = len(heads) == len(lanes)
            if full or cycle - arrival >= s["holdoff"]:
                holdoff_forwards += 0 if full else 1
                if window.forward(single["word"]) is not None:
                    pair_fifo += 1
                order.append(single)
                position[lane] += 1
                if last_forward is not None:
                    longest_idle = max(longest_idle, cycle - last_forward)
                last_forward = cycle
        cycle += 1
        if cycle > 10_000_000:
            raise RuntimeError("merge estimate does not finish")
    pair_cycles = (last_pair_sent - first_pair) / (pairs_sent - 1) if pairs_sent > 1 else 0
    return {"order": [x["word"] for x in order], "late": window.late, "pairs": window.pairs,
            "longest_idle": longest_idle, "worst_queue": worst_queue,
            "holdoff_forwards": holdoff_forwards, "pair_cycles": pair_cycles, "cycles": cycle,
            "fullest_fifo": fullest_fifo, "held_back": held_back}


# Writing a case

def counts_for(result, lanes):
    addresses = [model.lane_counter_address(k, i) for k in lanes for i in range(6)]
    if lanes != [0] or result["pairs"]:
        addresses += sorted(model.GLOBAL_COUNTER_NAMES)
    return [(a, result["counts"][a]) for a in addresses]


def write_case(case, stats):
    grid_bits = case["grid_bits"]
    directory = os.path.join(CASES_DIRS[grid_bits], case["name"])
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    result = model.run_chip(case["writes"], case["maps"], case["cals"], case["events"], case.get("order", "heads"),
                            grid_bits=grid_bits)

    # Check the premises of the case
    notes = []
    for k in case["lanes"]:
        starts = [start for start, _ in case["events"][k]]
        assert all(b - a >= 10 for a, b in zip(starts, starts[1:])), "frames overlap"
    if case.get("in_order", True):
        assert model.lanes_in_order(result["lane_singles"]), case["name"] + ": lane out of order"
        sorted_run = model.run_chip(case["writes"], case["maps"], case["cals"], case["events"], "sorted",
                                    grid_bits=grid_bits)
        assert sorted_run["pairs"] == result["pairs"], case["name"] + ": sorted and heads orders differ"
    if case.get("estimate", True):
        estimate = estimate_merge(case, result)
        expected_order = [x["word"] for x in model.merge_order(result["lane_singles"], case.get("order", "heads"))]
        assert estimate["order"] == expected_order, case["name"] + ": estimated merge order differs"
        assert estimate["late"] == result["counts"][model.CNT_LATE], case["name"] + ": late count differs"
        assert estimate["longest_idle"] < result["settings"]["win_idle"], case["name"] + ": idle clear"
        assert estimate["worst_queue"] < 400, case["name"] + ": singles buffer queue too long"
        notes.append("estimate: %d cycles, longest idle %d, worst queue %d, hold-off forwards %d, "
                     "pair cycles %.2f, pair FIFO up to %d, %d cycles held back"
                     % (estimate["cycles"], estimate["longest_idle"], estimate["worst_queue"],
                        estimate["holdoff_forwards"], estimate["pair_cycles"], estimate["fullest_fifo"],
                        estimate["held_back"]))
    for check in case.get("checks", []):
        check(result, notes)

    # Note the cases whose expected files hold for the present reset values alone
    releases = sorted(model.RELEASE_CHANGES) if grid_bits == 5 else []
    differ = [release for release in releases if any(
        model.run_chip(case["writes"], case["maps"], case["cals"], case["events"], case.get("order", "heads"),
                       release=release)[key] != result[key] for key in ("singles", "pairs", "counts"))]
    if differ:
        notes.append("expected files follow the present reset values, not those of release %s"
                     % " or ".join(differ))

    # List the memory words that the events read
    loads = {}
    for k in case["lanes"]:
        loads[k] = model.load_list(case["events"][k], case["maps"][k], case["cals"][k], grid_bits)
        used = [sum(1 for w in loads[k] if w >> 60 == m) for m in (model.MEMORY_MAP, model.MEMORY_CAL)]
        limit = case.get("load_limit")
        assert limit is None or max(used) <= limit, "%s: lane %d reads %d map and %d calibration words" % (
            case["name"], k, used[0], used[1])
        case.setdefault("used", {})[k] = used

    # Write the files
    title = PART_TITLES[grid_bits]
    write_hex(directory, "config.hex", 12, [(a << 32) | d for a, d in case["writes"]],
              [model.REGISTER_NAMES.get(a, "0x%04X" % a) for a, _ in case["writes"]], title)
    for k in case["lanes"]:
        write_hex(directory, "map_%d.hex" % k, 4, case["maps"][k], None, title)
        write_hex(directory, "cal_%d.hex" % k, 12, case["cals"][k], None, title)
        write_hex(directory, "events_%d.hex" % k, 28,
                  [(start << 80) | word for start, word in case["events"][k]], None, title)
        write_hex(directory, "singles_%d.hex" % k, 11, result["singles"][k], None, title)
        write_hex(directory, "load_%d.hex" % k, 16, loads[k], None, title)
    if case.get("pairs", True):
        write_hex(directory, "pairs.hex", 22, result["pairs"], None, title)
    counts = counts_for(result, case["lanes"])
    write_hex(directory, "counts.hex", 12, [(a << 32) | v for a, v in counts],
              [model.counter_name(a) for a, _ in counts], title)
    with open(os.path.join(directory, "case.txt"), "w") as handle:
        if title:
            handle.write("Generated by tests/gen_cases.py for %s, do not edit by hand.\n\n" % title)
        else:
            handle.write("Generated by tests/gen_cases.py, do not edit by hand.\n\n")
        handle.write(case["text"].strip() + "\n\n")
        handle.write(load_text(case) + "\n")

    events = sum(len(case["events"][k]) for k in case["lanes"])
    singles = sum(len(result["singles"][k]) for k in case["lanes"])
    traffic = max([start + 10 for k in case["lanes"] for start, _ in case["events"][k][-1:]] or [0])
    line = "%-20s events %5d  singles %5d  traffic %6d cycles" % (case["name"], events, singles, traffic)
    if case.get("pairs", True):
        line += "  pairs %5d  multiples %3d  late %2d  overflows %d" % (
            len(result["pairs"]), result["counts"][model.CNT_MULTIPLES],
            result["counts"][model.CNT_LATE], result["counts"][model.CNT_OVERFLOWS])
    print(line)
    print("    events per lane %s, map words %s, calibration words %s" % (
        "/".join(str(len(case["events"][k])) for k in case["lanes"]),
        "/".join(str(case["used"][k][0]) for k in case["lanes"]),
        "/".join(str(case["used"][k][1]) for k in case["lanes"])))
    for note in notes:
        print("    " + note)
    stats.append((case["name"], events, singles, len(result["pairs"])))


def load_text(case):
    """Sentence of case.txt on load_k.hex ({memory[3:0], address[11:0], data[47:0]}, memory 0 map, 1 calibration)."""
    def each(index):
        values = [str(case["used"][k][index]) for k in case["lanes"]]
        return values[0] if len(values) == 1 else ", ".join(values[:-1]) + " and " + values[-1]
    unit = "map words" if case["grid_bits"] == 5 else "map entries"
    if len(case["lanes"]) == 1:
        return ("The events read %s %s and %s calibration words, all listed in load_0.hex by memory "
                "and address, so a bench may load only those. map_0.hex and cal_0.hex hold the full contents."
                % (each(0), unit, each(1)))
    return ("The events of lanes 0 to 3 read %s %s and %s calibration words, all listed in "
            "load_k.hex by memory and address, so the top testbench loads only those. map_k.hex and "
            "cal_k.hex hold the full contents." % (each(0), unit, each(1)))


def write_hex(directory, name, digits, entries, comments, title=None):
    model.write_hex(os.path.join(directory, name), digits, entries, comments, title)


def top_case(name, text, writes, memories, lane_frames, base, **extra):
    case = {"name": name, "text": text, "writes": writes, "lanes": [0, 1, 2, 3],
            "maps": [m.map_words for m in memories], "cals": [m.cal_words for m in memories],
            "events": [frames_to_events(lane_frames[k], base) for k in range(4)], "load_limit": 16,
            "grid_bits": memories[0].grid_bits}
    case.update(extra)
    return case


def check_module_bound(frames_by_lane):
    for frames in frames_by_lane:
        for f in frames:
            delay = f["start"] * CPC - f["raw"]
            assert MODULE_EARLIEST * CPC <= delay <= MODULE_BOUND * CPC, "module bound broken"


# Lane cases

def lane_random(grid_bits):
    rng = random.Random(1001)
    side = 1 << grid_bits
    map_words = []
    for _ in range(model.map_entries(grid_bits)):
        valid = rng.random() >= 0.2
        map_words.append(model.pack_map(rng.randrange(256), valid, rng.randrange(128)))
    cal_words = []
    for crystal in range(256):
        gain = rng.choice([0, 65535]) if rng.random() < 0.04 else rng.randint(300, 7000)
        offset = rng.choice([-8192, 8191]) if rng.random() < 0.05 else rng.randint(-8192, 8191)
        cal_words.append(model.pack_cal(gain, offset, rng.randrange(64), rng.randrange(64), rng.randrange(64)))

    words = []
    for i in range(400):
        kind = rng.random()
        timestamp = rng.choice([0, model.TS_MOD - 1]) if rng.random() < 0.05 else rng.randrange(model.TS_MOD)
        if kind < 0.04:
            sums = (0, 0, 0, 0, 0)
        elif kind < 0.12:
            sums = (0, 0, 0, 0, rng.randrange(4096))
        elif kind < 0.17:
            sums = (4095, 4095, 4095, 4095, 4095)
        elif kind < 0.25:
            sums = tuple(rng.choice([0, 4095]) for _ in range(5))
        elif kind < 0.60:
            sums = tuple(rng.randrange(4096) for _ in range(5))
        else:
            x, y = rng.randrange(side), rng.randrange(side)
            total = rng.randint(500, 20000)
            sums = None
            while sums is None:
                front = max(rng.randint(1, total), total - 4095)
                sums = sums_for(rng, x, y, min(front, 16380), total - min(front, 16380), grid_bits)
                total = rng.randint(500, 20000) if sums is None else total
        words.append(model.pack_event(*sums, timestamp))

    # Force the zero-front-sum address valid, so those events reach the energy window
    map_words[-1] |= 0x8000

    # Set the energy window so that about 30% of the mapped events fall outside
    energies = []
    for w in words:
        r = model.lane_event(w, 0, map_words, cal_words, 0, 1023, grid_bits)
        if r["map_valid"]:
            energies.append(r["energy"])
    values = sorted(set(e for e in energies if 0 < e < 1023))
    best = None
    for e_low in values:
        for e_high in values:
            if e_high <= e_low:
                continue
            rejected = sum(1 for e in energies if not e_low <= e <= e_high) / len(energies)
            score = abs(rejected - 0.3) + abs(sum(e < e_low for e in energies) - sum(e > e_high for e in energies)) / len(energies)
            if best is None or score < best[0]:
                best = (score, e_low, e_high)
    _, e_low, e_high = best

    start = 0
    events = []
    for w in words:
        events.append((start, w))
        start += 10 * rng.randint(1, 12)
    writes = [energy_window(e_low, e_high)] + enables(0x1, 0x1)
    text = ("Lane 0: 400 random events (zero front sums, full-scale sums, random flood positions) "
            "against a random crystal map with about 20%% invalid entries, random calibration words "
            "(offsets over the whole signed 14-bit range, random gains and thresholds) and an energy "
            "window of %d to %d that rejects about 30%% of the mapped events. Start cycles are 10 times "
            "a gap of 1 to 12 core cycles, so a lane bench may present the events at start/10. The "
            "singles carry module 0; for lane k replace bits 1:0 by k. Used by the lane testbench."
            % (e_low, e_high))
    return {"name": "lane_random", "text": text, "writes": writes, "lanes": [0], "grid_bits": grid_bits,
            "maps": [map_words, None, None, None], "cals": [cal_words, None, None, None],
            "events": [events, [], [], []], "estimate": False, "in_order": False, "pairs": False}


def lane_thresholds(grid_bits):
    rng = random.Random(1002)
    side = 1 << grid_bits
    shift = grid_bits - 4
    map_words = []
    cells = {}
    for y in range(side):
        for x in range(side):
            crystal = (y >> shift) * 16 + (x >> shift)
            map_words.append(model.pack_map(crystal, True))
            cells.setdefault(crystal, []).append((x, y))
    triples = [(10, 30, 50), (1, 2, 3), (0, 32, 63), (63, 63, 63), (20, 20, 40),
               (50, 30, 10), (5, 60, 33), (31, 32, 33), (62, 61, 0), (16, 48, 47)]
    chosen = rng.sample(range(256), len(triples))
    cal_words = []
    for crystal in range(256):
        gain = rng.randint(3000, 6000)
        thresholds = triples[chosen.index(crystal)] if crystal in chosen else (
            rng.randrange(64), rng.randrange(64), rng.randrange(64))
        cal_words.append(model.pack_cal(gain, rng.randint(-500, 500), *thresholds))

    words = []
    for crystal, triple in zip(chosen, triples):
        targets = sorted({q for th in triple for q in (th - 1, th, th + 1) if 0 <= q <= 63})
        for q in targets:
            for _ in range(2):
                for attempt in range(1000):
                    total = rng.randint(300, min(20000, 4095 * 64 // (64 - q)))
                    front = rng.randint(-(-q * total // 64), -(-(q + 1) * total // 64) - 1)
                    if q == 63 and rng.random() < 0.3:
                        front = total
                    if model.divide(64 * front, total, 63) != q:
                        continue
                    x, y = rng.choice(cells[crystal])
                    sums = sums_for(rng, x, y, front, total - front, grid_bits)
                    if sums is not None:
                        break
                else:
                    raise RuntimeError("no event for ratio %d" % q)
                word = model.pack_event(*sums, rng.randrange(model.TS_MOD))
                r = model.lane_event(word, 0, map_words, cal_words, 0, 1023, grid_bits)
                assert r["q"] == q and r["crystal"] == crystal
                words.append(word)

    # Add zero divisors: a zero total gives ratio 63, a zero front sum ratio 0
    words.append(model.pack_event(0, 0, 0, 0, 0, 12345))
    words.append(model.pack_event(0, 0, 0, 0, 4095, 54321))
    rng.shuffle(words)
    events = [(10 * i, w) for i, w in enumerate(words)]
    writes = [energy_window(0, 1023)] + enables(0x1, 0x1)
    text = ("Lane 0: for ten crystals with chosen depth thresholds (ordered, equal, reversed, 0 and 63) "
            "every event puts the depth ratio Q exactly at, one below or one above a threshold, two "
            "events each, plus a zero total (Q = 63) and a zero front sum (Q = 0). The energy window "
            "is open (0 to 1023), so every event gives a single. Used by the lane testbench.")
    return {"name": "lane_thresholds", "text": text, "writes": writes, "lanes": [0], "grid_bits": grid_bits,
            "maps": [map_words, None, None, None], "cals": [cal_words, None, None, None],
            "events": [events, [], [], []], "estimate": False, "in_order": False, "pairs": False}


# Top cases

def full_rate_top(grid_bits, seed, count, sending, fraction, offset_range=(-160, 160), invalid=0.05,
                  compton=0.25, pairing=None, enabled=(0, 1, 2, 3)):
    rng = random.Random(seed)
    memories = [LaneMemories(rng, offset_range[0], offset_range[1], invalid, grid_bits=grid_bits)
                for _ in range(4)]
    lane_frames = []
    for k in range(4):
        n = count if k in sending else 0
        frames = full_rate_lane(rng, memories[k], n, phase=rng.randrange(10),
                                hit_options={"compton_fraction": compton})
        for f in frames:
            f["lane"] = k
        lane_frames.append(frames)
    a_lanes = [k for k in (0, 1) if k in sending and k in enabled]
    b_lanes = [k for k in (2, 3) if k in sending and k in enabled]
    made = make_coincidences(rng, lane_frames, a_lanes, b_lanes, fraction, pairing=pairing)
    check_module_bound(lane_frames)
    return rng, memories, lane_frames, made


def top_workload(grid_bits):
    base = model.TS_MOD - 400_000
    rng, memories, frames, made = full_rate_top(grid_bits, 2001, 1000, [0, 1, 2, 3], 0.30)
    writes = [energy_window(350, 650)] + enables(0xF, 0xF)
    delays = [f["start"] * CPC - f["raw"] for lane in frames for f in lane]
    text = ("Four links at full rate, a frame every 10 link cycles each, 1,000 events per link. Each "
            "timestamp lies %d to %d core cycles before its frame, the timestamps wrap once (near "
            "cycle 5,000), offsets span at most 320 counts, and %d constructed coincidences "
            "across heads lie within 20 counts. W, R and hold-off keep their reset values. The chip forwards in time "
            "order, so the pairs, flags and counts are exact. Used by the top testbench as the sustained "
            "workload." % (min(delays) // CPC, -(-max(delays) // CPC), made))
    return top_case("top_workload", text, writes, memories, frames, base)


def top_coinc_saturate(grid_bits):
    rng = random.Random(2002)
    base = 200_000
    memories = [LaneMemories(rng, -80, 80, 0.0, positions=32, grid_bits=grid_bits) for _ in range(4)]
    options = {"map_reject": 0.0, "compton_fraction": 0.0}
    frames = [None] * 4
    for lane_a, lane_b in ((0, 2), (1, 3)):
        frames[lane_a] = full_rate_lane(rng, memories[lane_a], 800, phase=rng.randrange(5),
                                        hit_options=options)
        for f in frames[lane_a]:
            f["lane"] = lane_a
        frames[lane_b] = mirror_lane(rng, memories[lane_b], frames[lane_a], lane_b, rng.randrange(5),
                                     hit_options=options)
    made = 1600
    check_module_bound(frames)
    writes = [energy_window(350, 650)] + enables(0xF, 0xF)
    text = ("All four links at full rate for 800 frames each (about 8,000 cycles), lane 0 paired with "
            "lane 2 and lane 1 with lane 3 on every event (%d constructed coincidences, offsets within "
            "+/-80 counts), so about 0.2 pairs a cycle are offered against one pair per 6 cycles on the output link. The merge "
            "must hold back when the pair FIFO is full, so no pair is dropped and the singles buffers "
            "queue the backlog (under 512 a lane). Used by the top testbench for FIGURE pair_cycles."
            % made)
    return top_case("top_coinc_saturate", text, writes, memories, frames, base, load_limit=32)


def top_r3(grid_bits):
    rng = random.Random(2003)
    offsets = {0: {17: 300, 34: -300}, 2: {51: 0}}
    memories = [LaneMemories(rng, 0, 0, 0.0, offsets.get(k, {}), grid_bits=grid_bits) for k in range(4)]
    shift = grid_bits - 4
    cells = {c: ((c % 16) << shift, (c // 16) << shift) for c in (17, 34, 51)}

    def frame(lane, crystal, raw, start):
        cell = cells[crystal]
        assert memories[lane].crystal(cell) == crystal
        sums = sums_for_energy(rng, cell[0], cell[1], memories[lane].gain(cell), 511, grid_bits)
        return {"cell": cell, "sums": sums, "offset": offsets[lane][crystal], "valid": True,
                "raw": raw, "start": start, "lane": lane}

    frames = [[frame(0, 17, 1000, 0), frame(0, 34, 1100, 10)], [], [frame(2, 51, 805, 0)], []]
    span = offset_span(frames)
    coinc_window = 10
    retention = coinc_window + span
    writes = [energy_window(350, 650), reg(model.REG_COINC_WIN, coinc_window),
              reg(model.REG_RETENTION, retention)] + enables(0x5, 0x5)

    def check(result, notes):
        pairs = [model.unpack_pair88(p) for p in result["pairs"]]
        assert len(pairs) == 1
        assert model.unpack_single(pairs[0]["single_a"])["t"] == 800
        assert model.unpack_single(pairs[0]["single_b"])["t"] == 805
        assert pairs[0]["late"] == 1
        notes.append("pair 800/805 found, late flag set")

    text = ("Lanes 0 and 2 only. Lane 0 sends raw timestamps 1000 (crystal offset +300) and 1100 "
            "(offset -300), lane 2 sends 805 (offset 0), with W = 10 and R = %d (W plus the offset span "
            "of 600). The merge forwards 805, 1300 and then 800, which is late, and the pair 800/805 must "
            "be found with its late flag set. Used by the top testbench; pair order is fixed (one pair)."
            % retention)
    return top_case("top_r3", text, writes, memories, frames, 0, in_order=False, order="heads",
                    checks=[check])


def top_offsets(grid_bits):
    rng = random.Random(2004)
    memories = [LaneMemories(rng, -8192, 8191, 0.0, positions=32, grid_bits=grid_bits) for _ in range(4)]

    # Put both ends of the offset range on used crystals
    memories[0].set_offset(memories[0].valid_cells[0], -8192)
    memories[2].set_offset(memories[2].valid_cells[0], 8191)
    duration = 11_800
    hits = [detections(rng, memories[k], 80, duration, k, {"map_reject": 0.0, "compton_fraction": 0.1})
            for k in range(4)]
    made = make_coincidences(rng, hits, [0, 1], [2, 3], 0.8, keep_start=False)
    dropped = remove_ambiguity(hits, memories, 300, 700, 48)
    dropped += limit_window_fill(hits, memories, 300, 700, model.WINDOW_DEPTH, 1.25 * (48 + offset_span(hits)))
    frames = []
    worst = 0
    for k in range(4):
        lane, delay = queued_lane(rng, hits[k], extra_delay=100)
        worst = max(worst, delay)
        frames.append(lane)
    check_module_bound(frames)
    span = offset_span(frames)
    coinc_window = 48
    retention = coinc_window + span
    holdoff = 173 - 4 + -(-span // CPC) + 130
    writes = [energy_window(300, 700), reg(model.REG_COINC_WIN, coinc_window),
              reg(model.REG_RETENTION, retention), reg(model.REG_HOLDOFF, holdoff)] + enables(0xF, 0xF)

    def check(result, notes):
        sorted_run = model.run_chip(writes, [m.map_words for m in memories], [m.cal_words for m in memories],
                                    [frames_to_events(frames[k], 0) for k in range(4)], "sorted",
                                    grid_bits=grid_bits)
        mask = ~(1 << 2)
        assert sorted(p & mask for p in sorted_run["pairs"]) == sorted(p & mask for p in result["pairs"]), \
            "pairs on time-sorted singles differ"
        assert result["counts"][model.CNT_OVERFLOWS] == 0
        notes.append("offset span %d, R %d, hold-off %d, worst module delay %d cycles, %d coincidences, "
                     "%d detections dropped; pairs equal to those on time-sorted singles"
                     % (span, retention, holdoff, worst, made, dropped))

    gap = 4 * duration / sum(len(f) for f in frames)
    text = ("Four links at a low rate (a frame every %d cycles on average, %s cycles) with crystal "
            "offsets over the whole signed 14-bit range (span %d counts), R = W + span = %d and a hold-off "
            "of %d cycles (the specification's sum with this offset span, plus room for queues). Offsets "
            "reorder singles inside a lane, so some singles are late. No group of singles within W holds more "
            "than two, and fewer than %d singles lie within 1.25 R, so the window never overflows. The "
            "pairs equal those on time-sorted singles except for the late flag (pair bit 10, "
            "bit 2 of the 88-bit word); pairs.hex and the late counter follow the merge's order, in which the "
            "oldest head of the lane queues goes first. Used by the top testbench."
            % (gap, "{:,}".format(duration), span, retention, holdoff, model.WINDOW_DEPTH))
    return top_case("top_offsets", text, writes, memories, frames, 0, in_order=False, order="heads",
                    checks=[check], load_limit=32)


def top_lane_disabled(grid_bits):
    base = 300_000
    rng, memories, frames, made = full_rate_top(grid_bits, 2005, 800, [0, 1, 2, 3], 0.30, enabled=(0, 2, 3))
    writes = [energy_window(350, 650)] + enables(0xD, 0xF)
    text = ("Lane 1 disabled while its link stays enabled and carries full-rate frames, which the lane "
            "must ignore. Lanes 0, 2 and 3 run at full rate (800 frames each) with about 30% of events "
            "in coincidence. The merge counts only enabled lanes, so no single waits out the hold-off and "
            "none is dropped. Used by the top testbench.")
    case = top_case("top_lane_disabled", text, writes, memories, frames, base)
    return case


def top_silent_link(grid_bits):
    base = 500_000
    rng, memories, frames, made = full_rate_top(grid_bits, 2006, 800, [0, 1, 2], 0.30)
    writes = [energy_window(350, 650)] + enables(0xF, 0xF)
    text = ("Link 3 and lane 3 enabled but link 3 silent (no frames). Links 0, 1 and 2 at full rate "
            "(800 frames each), about 30% of events in coincidence between head A and lane 2. Every "
            "single is forwarded when its age reaches the hold-off (256), in time order, with no drop. "
            "Used by the top testbench.")
    return top_case("top_silent_link", text, writes, memories, frames, base)


def top_load95(grid_bits):
    rng = random.Random(2007)
    base = 700_000
    memories = [LaneMemories(rng, -160, 160, 0.03, grid_bits=grid_bits) for _ in range(4)]
    duration = 8_000
    hits = [detections(rng, memories[k], 10.5, duration, k) for k in range(4)]
    made = make_coincidences(rng, hits, [0, 1], [2, 3], 0.3, keep_start=False)
    frames = []
    worst = 0
    for k in range(4):
        lane, delay = queued_lane(rng, hits[k], extra_delay=60)
        worst = max(worst, delay)
        frames.append(lane)
    check_module_bound(frames)
    load = [10 * len(f) / (f[-1]["start"] - f[0]["start"] + 10) for f in frames]
    writes = [energy_window(350, 650)] + enables(0xF, 0xF)

    def check(result, notes):
        notes.append("link load %s, worst timestamp to frame start %d cycles"
                     % (" ".join("%.3f" % x for x in load), worst))

    text = ("Four links at about 95%% load (%s) for 8,000 cycles. Detections arrive at random with a "
            "dead time of 5 cycles, and each module sends them in order after a latency of 20 to 80 cycles "
            "and its own queue, so a frame starts up to %d cycles after its timestamp (the bound is 150); "
            "a detection that would exceed the bound is discarded by the module. Coincidences come "
            "from annihilations seen on both heads. With the reset hold-off no single may be late and the "
            "pairs are exact. Used by the top testbench." % (", ".join("%.2f" % x for x in load), worst))
    return top_case("top_load95", text, writes, memories, frames, base, checks=[check])


def top_holdoff_burst(grid_bits):
    rng = random.Random(2008)
    base = 900_000
    memories = [LaneMemories(rng, -80, 80, 0.0, grid_bits=grid_bits) for _ in range(4)]
    frames = [[], [], [], []]
    options = {"map_reject": 0.0, "compton_fraction": 0.0}
    frames[0] = full_rate_lane(rng, memories[0], 600, phase=rng.randrange(5), hit_options=options)
    for f in frames[0]:
        f["lane"] = 0
    frames[2] = mirror_lane(rng, memories[2], frames[0], 2, rng.randrange(5), hit_options=options)
    made = len(frames[0])

    # Quiet lanes: two lone events, then three coincidences between lanes 1 and 3
    for start in (700, 2300):
        for k in (1, 3):
            hit = new_hit(rng, memories[k], map_reject=0.0, compton_fraction=0.0)
            hit.update(start=start + 40 * k, raw=(start + 40 * k - 60) * CPC + rng.randrange(CPC),
                       lane=k, partner=None)
            frames[k].append(hit)
    for start in (1500, 3200, 5000):
        hit_1 = new_hit(rng, memories[1], map_reject=0.0, compton_fraction=0.0)
        hit_3 = new_hit(rng, memories[3], map_reject=0.0, compton_fraction=0.0)
        true_time = (start - 70) * CPC
        hit_1.update(start=start, raw=true_time - hit_1["offset"], lane=1, partner=hit_3)
        hit_3.update(start=start + 3, raw=true_time + 7 - hit_3["offset"], lane=3, partner=hit_1)
        frames[1].append(hit_1)
        frames[3].append(hit_3)
    for k in (1, 3):
        frames[k].sort(key=lambda f: f["start"])
    check_module_bound(frames)
    writes = [energy_window(350, 650), reg(model.REG_HOLDOFF, 400)] + enables(0xF, 0xF)
    text = ("Lanes 0 and 2 at full rate (600 frames each) with every event in coincidence (%d "
            "constructed), lanes 1 and 3 enabled but nearly quiet and a hold-off of 400, so singles wait "
            "out the hold-off and the buffers hold about 40 singles a lane. Three coincidences on lanes 1 "
            "and 3 (frames at cycles 1500, 3200 and 5000) each release that backlog at one single a "
            "cycle, faster than the output link, and every pair of the model must appear (no pair lost). "
            "Used by the top testbench." % made)
    return top_case("top_holdoff_burst", text, writes, memories, frames, base)


CASES = [lane_random, lane_thresholds, top_workload, top_coinc_saturate, top_r3, top_offsets,
         top_lane_disabled, top_silent_link, top_load95, top_holdoff_burst]


def main():
    parser = argparse.ArgumentParser(
        description="Write the test cases of Melanite-CP into tests/cases and those of Melanite-CP HR "
                    "into tests/cases_hr.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--part", type=model.grid_bits_of, action="append",
                        help="cp, hr or the grid bits (5, 6); repeatable (default: both parts)")
    args = parser.parse_args()
    began = time.time()
    for grid_bits in args.part or sorted(CASES_DIRS):
        stats = []
        print("%s cases" % (PART_TITLES[grid_bits] or "Melanite-CP"))
        for make in CASES:
            if args.names and make.__name__ not in args.names:
                continue
            write_case(make(grid_bits), stats)
        directory = CASES_DIRS[grid_bits]
        size = sum(os.path.getsize(os.path.join(d, f)) for d, _, files in os.walk(directory) for f in files)
        print("wrote %d cases into %s, %.1f MB, in %.1f s"
              % (len(stats), os.path.relpath(directory, ROOT), size / 1e6, time.time() - began))


if __name__ == "__main__":
    main()
