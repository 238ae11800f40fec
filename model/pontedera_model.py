#!/usr/bin/env python3
"""Reference model of the Pontedera-TTP tag data path.

The horizon, reorder buffer release, merge, lateness, expiry and shot close
run cycle by cycle on the core clock. The receiver, FIFO and corrector are
transaction level: a tag is received in its arrival cycle, the FIFO has no
depth limit and the corrector takes one arrived tag per cycle with no latency.
A link hold is an interval of cycles. The decision port schedules whole sets
at the latency limit of 5 cycles, and SPI is not modelled.
"""

import argparse
import collections
import json
import sys
from dataclasses import dataclass, field

TIME_MOD = 1 << 24
HALF_RANGE = 1 << 23
CYCLE_LSB = 1000
REFERENCE_STEP = 999
EXPIRY_CYCLES = 4096
SWAP_SWITCH_CYCLES = 4096
DECISION_LATENCY = 5
DECISION_WORDS = 8
SITES = 64
BINS = 32
LINK_NAMES = ("a", "b")


def time_le(a, b):
    return (b - a) % TIME_MOD < HALF_RANGE


def time_lt(a, b):
    return a != b and time_le(a, b)


def time_min(values):
    result = None
    for value in values:
        if result is None or time_lt(value, result):
            result = value
    return result


def sign_extend_17(value):
    value &= 0x1FFFF
    return value - (1 << 17) if value & 0x10000 else value


@dataclass
class Config:
    window_length: int = 50000
    bin_shift: int = 10
    latency_bound: int = 100
    min_offset: list = field(default_factory=lambda: [0, 0])
    swap_delay: int = 300000
    marker_link: int = 0
    thresholds: list = field(default_factory=lambda: [1] * SITES)
    reorder_depth: int = 16


@dataclass
class Tag:
    link: int
    arrival: int
    pixel: int
    marker: bool
    raw: int
    time: int = 0
    site: int = 0


@dataclass
class Counters:
    received: int = 0
    merged: int = 0
    lost: int = 0
    rejected: int = 0


class LinkPath:
    def __init__(self, index, config, map_words):
        self.index = index
        self.config = config
        self.map_words = map_words
        self.counters = Counters()
        self.arrived = collections.deque()
        self.slot = None
        self.buffer = []
        self.head = None
        self.head_forced = False
        self.estimate = None
        self.hold_count = 0
        self.reference = None
        self.active = False
        self.active_seen = False
        self.last_marker = None
        self.last_marker_cycle = None
        self.page = 0
        self.held = False

    def horizon(self):
        return (self.estimate + self.config.min_offset[self.index]) % TIME_MOD

    # Every later tag of the link is at least the waiting tag's raw time plus
    # the least offset
    def waiting_floor(self):
        return (self.slot.raw + self.config.min_offset[self.index]) % TIME_MOD

    # A tag already in the buffer below the horizon needs a cycle to reach
    # the merge register, so it bounds the watermark too.
    def watermark(self):
        bound = self.horizon()
        if self.slot is not None and time_lt(bound, self.waiting_floor()):
            bound = self.waiting_floor()
        if self.buffer and time_lt(self.buffer[0].time, bound):
            return self.buffer[0].time
        return bound

    def settled(self):
        return self.active and self.active_seen

    def occupancy(self):
        return len(self.arrived) + len(self.buffer) + (self.slot is not None) + (self.head is not None)

    def flush(self):
        self.counters.lost += self.occupancy()
        self.arrived.clear()
        self.slot = None
        self.buffer = []
        self.head = None
        self.head_forced = False
        self.estimate = None
        self.hold_count = 0
        self.reference = None
        self.active = False
        self.last_marker = None
        self.last_marker_cycle = None

    def marker_valid(self, cycle):
        return self.last_marker is not None and cycle - self.last_marker_cycle < EXPIRY_CYCLES

    def correct(self, tag):
        word = self.map_words.get((self.page, tag.pixel), 0)
        tag.site = word & 0x3F
        tag.time = (tag.raw + sign_extend_17(word >> 6)) % TIME_MOD
        return bool(word >> 23 & 1) or tag.marker

    def insert(self, tag):
        position = len(self.buffer)
        while position > 0 and time_lt(tag.time, self.buffer[position - 1].time):
            position -= 1
        self.buffer.insert(position, tag)


class Model:
    def __init__(self, config, maps, tags, holds=(), swap_arms=()):
        self.config = config
        self.links = [LinkPath(index, config, maps[index]) for index in range(2)]
        self.pending_tags = sorted(tags, key=lambda tag: tag.arrival)
        self.holds = list(holds)
        self.swap_arms = set(swap_arms)
        self.cycle = 0
        self.round_robin = 0
        self.last_issued = None
        self.last_issued_cycle = None
        self.closed_end = None
        self.closed_end_cycle = None
        self.shot_marker = None
        self.shot_counts = None
        self.shots = []
        self.shot_count = 0
        self.decisions_dropped = 0
        self.decision_sets = []
        self.histogram = collections.Counter()
        self.issued = []
        self.swap_armed = False
        self.swap_time = None
        self.swap_latch_cycle = None
        self.switched = [False, False]
        self.idle_bounds = [None, None]

    # lateness state

    def last_issued_valid(self):
        return self.last_issued is not None and self.cycle - self.last_issued_cycle < EXPIRY_CYCLES

    def closed_end_valid(self):
        return self.closed_end is not None and self.cycle - self.closed_end_cycle < EXPIRY_CYCLES

    def is_late(self, time):
        if self.last_issued_valid() and time_lt(time, self.last_issued):
            return True
        return self.closed_end_valid() and time_lt(time, self.closed_end)

    # link holds, arrivals and page swap

    def apply_holds(self):
        for hold in self.holds:
            link = self.links[hold["link"]]
            if self.cycle == hold["from"]:
                link.flush()
                link.held = True
            if self.cycle == hold["to"]:
                link.held = False

    def take_arrivals(self):
        while self.pending_tags and self.pending_tags[0].arrival <= self.cycle:
            tag = self.pending_tags.pop(0)
            link = self.links[tag.link]
            link.counters.received += 1
            if link.held:
                link.counters.lost += 1
            else:
                link.arrived.append(tag)

    def check_page(self, link, tag):
        if self.swap_time is None or self.switched[link.index]:
            return
        if time_le(self.swap_time, tag.raw):
            self.switch_page(link)

    # A link with no tag at or after swap_time switches 4096 cycles after the
    # latch, before the modulo compare can flip. Holds do not stop the count.
    def switch_idle_pages(self):
        for link in self.links:
            if self.swap_time is None:
                return
            if not self.switched[link.index] and self.cycle - self.swap_latch_cycle >= SWAP_SWITCH_CYCLES:
                self.switch_page(link)

    def switch_page(self, link):
        link.page ^= 1
        self.switched[link.index] = True
        if all(self.switched):
            self.swap_armed = False
            self.swap_time = None
            self.swap_latch_cycle = None
            self.switched = [False, False]

    # shots and decisions

    def close_shot(self, end):
        self.closed_end = end
        self.closed_end_cycle = self.cycle
        counts = self.shot_counts
        bits = [counts[site] >= self.config.thresholds[site] for site in range(SITES)]
        words = []
        for word in range(DECISION_WORDS):
            value = 0
            for bit in range(8):
                if bits[8 * word + bit]:
                    value |= 1 << bit
            words.append(value)
        record = {
            "marker": self.shot_marker,
            "close_cycle": self.cycle,
            "counts": {site: count for site, count in enumerate(counts) if count},
            "decision_words": words,
            "dropped": False,
        }
        self.schedule_decision(record)
        self.shots.append(record)
        self.shot_count += 1
        self.shot_marker = None
        self.shot_counts = None

    # The port sends one set and holds one more. A close that finds both in
    # use drops its own set.
    def schedule_decision(self, record):
        earliest = self.cycle + DECISION_LATENCY
        busy = [end for start, end in self.decision_sets if end > earliest]
        if not busy:
            start = earliest
        elif len(busy) == 1:
            start = busy[0]
        else:
            record["dropped"] = True
            self.decisions_dropped += 1
            return
        record["first_word_cycle"] = start
        self.decision_sets.append((start, start + DECISION_WORDS))

    def sorter(self, issue, frontier, any_active):
        window = self.config.window_length
        if self.shot_marker is not None:
            end = (self.shot_marker + window) % TIME_MOD
            if not any_active:
                self.close_shot(end)
            elif frontier is not None and time_le(end, frontier):
                self.close_shot(end)
            elif issue is not None and time_le(end, issue.time):
                self.close_shot(end)
        if issue is None:
            return

        # A marker inside the open window ends that shot at the new marker, so
        # photons of the new shot are not taken for late ones.
        if issue.marker:
            if issue.link == self.config.marker_link:
                if self.shot_marker is not None:
                    end = (self.shot_marker + window) % TIME_MOD
                    if time_lt(issue.time, end):
                        end = issue.time
                    self.close_shot(end)
                self.shot_marker = issue.time
                self.shot_counts = [0] * SITES
            return

        if self.shot_marker is None:
            return
        offset = (issue.time - self.shot_marker) % TIME_MOD
        if offset >= window:
            return
        self.shot_counts[issue.site] = min(15, self.shot_counts[issue.site] + 1)
        histogram_bin = min(BINS - 1, offset >> min(19, self.config.bin_shift))
        key = (issue.site, histogram_bin)
        self.histogram[key] = (self.histogram[key] + 1) % (1 << 32)

    # one core cycle

    # While a link is not settled, none of its tags is earlier than the other
    # link's reference time less the latency bound, plus its own least offset
    def idle_bound(self, index):
        reference = self.links[1 - index].reference
        if reference is None:
            return None
        return (reference + self.config.min_offset[index] - self.config.latency_bound * CYCLE_LSB) % TIME_MOD

    # Bound on what the link can still deliver to the merge
    def link_bound(self, link, idle_bounds):
        if link.settled():
            return link.watermark()
        return idle_bounds[link.index]

    def frontier(self, idle_bounds):
        if not any(link.settled() for link in self.links):
            return None
        values = []
        for link in self.links:
            values.append(self.link_bound(link, idle_bounds))
            if link.settled() and link.head is not None:
                values.append(link.head.time)
        return time_min(values)

    # A head is eligible when forced, when no later than the other link's
    # bound, or when no later than the other link's unforced head while that
    # link is settled: the other link's later tags all come after its head, so
    # one below it is late whenever it comes.
    def merge(self, idle_bounds):
        eligible = []
        for link in self.links:
            if link.head is None:
                continue
            other = self.links[1 - link.index]
            bound = self.link_bound(other, idle_bounds)
            head_bound = other.settled() and other.head is not None and not other.head_forced
            if (link.head_forced or time_le(link.head.time, bound)
                    or (head_bound and time_le(link.head.time, other.head.time))):
                eligible.append(link)
        if not eligible:
            return None, None
        if len(eligible) == 2 and eligible[0].head.time == eligible[1].head.time:
            winner = eligible[self.round_robin]
        else:
            winner = min(eligible, key=lambda link: (link.head.time - eligible[0].head.time + HALF_RANGE) % TIME_MOD)
        self.round_robin = 1 - winner.index
        return winner, winner.head

    def step(self):
        self.apply_holds()
        if self.cycle in self.swap_arms:
            self.swap_armed = True
        self.switch_idle_pages()
        self.take_arrivals()

        # The idle bounds are registered, so they use last cycle's reference times
        idle_bounds = self.idle_bounds
        self.idle_bounds = [self.idle_bound(index) for index in range(2)]
        any_active = any(link.active_seen for link in self.links)
        was_active = [link.active for link in self.links]

        frontier = self.frontier(idle_bounds)
        winner, head = self.merge(idle_bounds)
        issue = None
        if winner is not None:
            winner.head = None
            winner.head_forced = False
            if self.is_late(head.time):
                winner.counters.lost += 1
            else:
                winner.counters.merged += 1
                issue = head
                self.last_issued = head.time
                self.last_issued_cycle = self.cycle
                self.issued.append(head)
        self.sorter(issue, frontier, any_active)

        for link in self.links:
            self.link_cycle(link)
            link.active_seen = was_active[link.index]
        self.cycle += 1

    def link_cycle(self, link):
        if link.held:
            return
        horizon = link.horizon() if link.active else None

        # release to the merge register, window judged in corrected order
        if link.head is None and link.buffer:
            first = link.buffer[0]
            releasable = horizon is not None and time_le(first.time, horizon)
            full = len(link.buffer) >= self.config.reorder_depth and link.slot is not None
            if releasable or full:
                forced = not releasable and not time_le(first.time, link.waiting_floor())
                link.buffer.pop(0)
                if first.marker:
                    link.last_marker = first.time
                    link.last_marker_cycle = self.cycle
                    link.head = first
                    link.head_forced = forced
                elif link.marker_valid(self.cycle) and (first.time - link.last_marker) % TIME_MOD < self.config.window_length:
                    link.head = first
                    link.head_forced = forced
                else:
                    link.counters.rejected += 1

        # corrector
        if link.slot is None and link.arrived:
            tag = link.arrived.popleft()
            self.check_page(link, tag)
            if link.correct(tag):
                link.slot = tag
                if tag.marker and link.index == self.config.marker_link and self.swap_armed and self.swap_time is None:
                    self.swap_time = (tag.raw + self.config.swap_delay) % TIME_MOD
                    self.swap_latch_cycle = self.cycle
            else:
                link.counters.rejected += 1

        # Reference time, from the estimate before this cycle's insert. It keeps
        # pace with the clock while the estimate follows a backlog, and steps
        # 999 LSB so that it cannot run ahead of the front ends' time base.
        if link.active:
            step = (link.reference + REFERENCE_STEP) % TIME_MOD
            link.reference = link.estimate if time_le(step, link.estimate) else step

        # insert and horizon
        updated = False
        if link.slot is not None and len(link.buffer) < self.config.reorder_depth:
            tag = link.slot
            link.slot = None
            link.insert(tag)
            if not link.active:
                link.reference = tag.raw
            if not link.active or time_le(link.estimate, tag.raw):
                link.estimate = tag.raw
                link.hold_count = self.config.latency_bound
                updated = True
            link.active = True
        # A tag left in the slot waits at the buffer input, so the merge holds
        # the link back. The estimate holds, otherwise it would carry the
        # horizon past that tag and the ones queued behind it.
        if link.active and not updated:
            if link.slot is not None:
                link.hold_count = self.config.latency_bound
            elif link.hold_count > 0:
                link.hold_count -= 1
            else:
                link.estimate = (link.estimate + CYCLE_LSB) % TIME_MOD

    def busy(self):
        if self.pending_tags or self.shot_marker is not None:
            return True
        return any(link.occupancy() for link in self.links)

    def run(self, max_cycles):
        last_event = max([hold["to"] for hold in self.holds] + list(self.swap_arms) + [0])
        while self.cycle < max_cycles and (self.busy() or self.cycle <= last_event):
            self.step()
        return self.report()

    def report(self):
        counters = {}
        for link in self.links:
            counters[LINK_NAMES[link.index]] = vars(link.counters).copy()
        counters["shots"] = self.shot_count
        counters["decisions_dropped"] = self.decisions_dropped
        return {
            "cycles": self.cycle,
            "counters": counters,
            "shots": self.shots,
            "histogram": {f"{site},{histogram_bin}": count for (site, histogram_bin), count in sorted(self.histogram.items())},
            "issued": [[LINK_NAMES[tag.link], tag.time, tag.site, int(tag.marker)] for tag in self.issued],
        }


# case files

def link_index(name):
    return LINK_NAMES.index(name)


def build_map(description):
    words = {}
    fill = description.get("fill")
    if fill is not None:
        for page in range(2):
            for pixel in range(128):
                words[(page, pixel)] = map_word(pixel % SITES if fill.get("site", "pixel") == "pixel" else fill["site"],
                                                fill.get("offset", 0), fill.get("enable", 1))
    for entry in description.get("words", []):
        pages = [entry["page"]] if "page" in entry else [0, 1]
        for page in pages:
            words[(page, entry["pixel"])] = map_word(entry["site"], entry.get("offset", 0), entry.get("enable", 1))
    return words


def map_word(site, offset, enable):
    return (site & 0x3F) | ((offset & 0x1FFFF) << 6) | ((enable & 1) << 23)


def build_tags(index, description):
    latency = description.get("latency", 0)
    items = list(description.get("list", []))
    for sequence in description.get("sequences", []):
        pixels = sequence["pixel"] if isinstance(sequence["pixel"], list) else [sequence["pixel"]]
        for number in range(sequence["count"]):
            items.append({
                "raw": sequence["raw_first"] + number * sequence["raw_step"],
                "pixel": pixels[number % len(pixels)],
                "marker": sequence.get("marker", 0),
            })
    items.sort(key=lambda item: item["raw"])
    tags = []
    for item in items:
        arrival = item.get("cycle", item["raw"] // CYCLE_LSB + latency)
        tags.append(Tag(index, arrival, item["pixel"], bool(item.get("marker", 0)), item["raw"] % TIME_MOD))
    return tags


def load_case(case):
    settings = dict(case.get("config", {}))
    config = Config()
    for name in ("window_length", "bin_shift", "latency_bound", "swap_delay", "reorder_depth"):
        if name in settings:
            setattr(config, name, settings[name])
    if "min_offset" in settings:
        config.min_offset = [settings["min_offset"].get(name, 0) for name in LINK_NAMES]
    if "marker_link" in settings:
        config.marker_link = link_index(settings["marker_link"])
    thresholds = settings.get("thresholds", {})
    config.thresholds = [thresholds.get("default", 1)] * SITES
    for site, value in thresholds.get("sites", {}).items():
        config.thresholds[int(site)] = value

    maps = [build_map(case.get("map", {}).get(name, {})) for name in LINK_NAMES]
    tags = []
    for name in LINK_NAMES:
        tags += build_tags(link_index(name), case.get("tags", {}).get(name, {}))
    holds = [{"link": link_index(hold["link"]), "from": hold["from"], "to": hold["to"]} for hold in case.get("holds", [])]
    model = Model(config, maps, tags, holds, case.get("swap_arm", []))
    last_arrival = max([tag.arrival for tag in tags] + [0])
    return model, case.get("max_cycles", last_arrival + 20000)


def run_case(path):
    with open(path) as handle:
        case = json.load(handle)
    model, max_cycles = load_case(case)
    return model.run(max_cycles)


def main():
    parser = argparse.ArgumentParser(description="Run a Pontedera-TTP model case file.")
    parser.add_argument("case", help="JSON case file")
    parser.add_argument("--issued", action="store_true", help="also print every issued tag")
    arguments = parser.parse_args()
    result = run_case(arguments.case)
    if not arguments.issued:
        del result["issued"]
    for shot in result["shots"]:
        shot["decision_words"] = [f"0x{word:02x}" for word in shot["decision_words"]]
    json.dump(result, sys.stdout, indent=1)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
