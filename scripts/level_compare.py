#!/usr/bin/env python3
"""usage:
level_compare.py compare RUN FIRST_TRACE SECOND_TRACE WORK_DIR DIFFERENCES|none [FIRST_NAME SECOND_NAME]
level_compare.py total WORK_DIR FAILED_RUNS DIFFERENCES RUN...
level_compare.py delay TRACE OUT
level_compare.py change TRACE OUT
level_compare.py change-read DIFFERENCES RUN TRACE OUT
"""

import collections
import difflib
import json
import os
import re
import sys

LEVELS = ("frame_builder", "frame_builder_bw10")
LANES = 8
COMMIT_ADDRESS = 0x004
STATUS_ADDRESS = 0x008
REGISTERS = {0x000: "ID", 0x004: "COMMIT", 0x008: "STATUS", 0x00c: "COMMIT_FRAME", 0x010: "FRAME_COUNT",
             0x014: "ERRORS"}
SHOWN_CHANGES = 4
EDGE_WINDOW = 64

# Groups whose events are edges of a ready output. Their content is only the new level, so a different
# count of edges is a difference in timing, not in function.
EDGE_GROUPS = ["lane_ready%d" % lane for lane in range(LANES)] + ["l1_rx_ready"]
REQUEST_GROUPS = ["axi_aw", "axi_w", "rst_n", "axi_aresetn"]
CONTENT_GROUPS = (["cell_offer", "cell"] + ["lane%d" % lane for lane in range(LANES)]
                  + ["l1_tx", "l1_rx", "axi_aw", "axi_w", "axi_b", "axi_ar", "axi_r", "rst_n", "axi_aresetn"])
GROUPS = CONTENT_GROUPS + EDGE_GROUPS
LINE = re.compile(r"^(\d+) ([a-z0-9_]+)((?: \S+)*)$")


class TraceError(Exception):
    pass


# TRACE READING
def read_trace(path):
    """Events from the first assertion of a reset on, in file order, and the run's last cycle."""
    events = []
    end = None
    started = False
    with open(path) as trace:
        for number, text in enumerate(trace, 1):
            match = LINE.match(text.rstrip("\n"))
            if not match:
                raise TraceError("%s line %d not understood: %r" % (path, number, text[:80]))
            cycle = int(match.group(1))
            group = match.group(2)
            content = match.group(3).strip()
            if group == "end":
                end = cycle
                continue
            if group not in GROUPS:
                raise TraceError("%s line %d has an unknown event %s" % (path, number, group))
            if group in ("rst_n", "axi_aresetn") and content == "0":
                started = True
            if started:
                events.append((cycle, group, content))
    if end is None:
        raise TraceError("%s has no end line, so its run did not finish" % path)
    if not started:
        raise TraceError("%s has no assertion of a reset" % path)
    return mask_random_start(events), end


def mask_random_start(events):
    """Drop ready edges that only repeat the level held, counting every ready as low at the first reset.

    The levels start from different random states, and a ready that was high before the first reset
    falls in one level and not in the other.
    """
    level = {group: "0" for group in EDGE_GROUPS}
    kept = []
    for event in events:
        cycle, group, content = event
        if group in level:
            if level[group] == content:
                continue
            level[group] = content
        kept.append(event)
    return kept


def by_group(events):
    groups = {group: [] for group in GROUPS}
    for cycle, group, content in events:
        groups[group].append((cycle, content))
    return groups


def domain(group):
    if group.startswith("axi_"):
        return "axi_aresetn"
    if group in ("rst_n", "axi_aresetn"):
        return None
    return "rst_n"


def segmented(events, end):
    """Each group's events tagged with the reset segment of its domain, and the cycle at which each segment ends.

    A reset discards what the block holds, so the transfers before it depend on when it comes. Events are
    therefore matched inside one segment, the k-th after a reset with the k-th after the same reset.
    """
    segment = {"rst_n": 0, "axi_aresetn": 0}
    ends = {"rst_n": [], "axi_aresetn": []}
    groups = {group: [] for group in GROUPS}
    for cycle, group, content in events:
        if group in segment and content == "0":
            ends[group].append(cycle)
            segment[group] += 1
        reset = domain(group)
        groups[group].append((cycle, content, segment[reset] if reset else 0))
    for reset in ends:
        ends[reset].append(end)
    return groups, ends


# EVENT STREAM COMPARISON
def offset_text(value):
    return "%+d" % value if value else "0"


def compare_group(name, first, second, ends_first, ends_second, open_end=False):
    """k-th event against k-th event of each segment: content, offsets and the changes of offset."""
    result = {"group": name, "counts": [len(first), len(second)], "mismatches": 0, "first_mismatch": None,
              "last_mismatch": None, "offsets": {}, "changes": [], "cut": 0, "cut_end": [0, 0], "missing": 0,
              "first_missing": None}
    reset = domain(name)
    ends_first = ends_first[reset] if reset else [ends_first["rst_n"][-1]]
    ends_second = ends_second[reset] if reset else [ends_second["rst_n"][-1]]
    segments = collections.OrderedDict()
    for side, events in enumerate((first, second)):
        for index, (cycle, content, segment) in enumerate(events):
            segments.setdefault(segment, ([], []))[side].append((index, cycle, content))
    previous = None
    recent = collections.deque(maxlen=1000)
    for segment, (events_first, events_second) in sorted(segments.items()):
        common = min(len(events_first), len(events_second))
        for k in range(common):
            index, cycle_first, content_first = events_first[k]
            other, cycle_second, content_second = events_second[k]
            if content_first != content_second:
                result["mismatches"] += 1
                if result["first_mismatch"] is None:
                    result["first_mismatch"] = (index, other, segment, cycle_first, content_first, cycle_second,
                                                content_second)
                result["last_mismatch"] = index
            offset = cycle_second - cycle_first
            recent.append(offset)
            result["offsets"][offset] = result["offsets"].get(offset, 0) + 1
            if offset != previous:
                result["changes"].append((index, cycle_first, cycle_second, offset))
                previous = offset
        # Events that one level gives after the other level's segment has ended are cut by the reset or by
        # the end of the run. Each is judged with the offset, of those seen lately, that puts it latest in
        # the other level, and only an event due before that end counts as missing.
        if len(events_first) > common:
            extra = events_first[common:]
            late = max(recent) if recent else 0
            other_end = ends_second[segment] if segment < len(ends_second) else -1
            side = 0
        elif len(events_second) > common:
            extra = events_second[common:]
            late = -min(recent) if recent else 0
            other_end = ends_first[segment] if segment < len(ends_first) else -1
            side = 1
        else:
            continue
        # Where the comparison stops because the bench's requests differ, both levels go on, so an event
        # left over in the last segment is uncompared rather than missing.
        last = segment == len(ends_second if side == 0 else ends_first) - 1
        for index, cycle, content in extra:
            if (other_end >= 0 and cycle + late >= other_end) or (open_end and last):
                result["cut"] += 1
                if last:
                    result["cut_end"][side] += 1
            else:
                result["missing"] += 1
                if result["first_missing"] is None:
                    result["first_missing"] = (LEVELS[side], index, segment, cycle, content,
                                               min(cycle, other_end) if other_end >= 0 else cycle)
    return result


def pair_edges(first, second, window):
    """Edges of one ready paired in order with edges of the same direction at most window cycles apart."""
    offsets = collections.Counter()
    changes = []
    unpaired = [0, 0]
    i = j = 0
    while i < len(first) and j < len(second):
        cycle_first, level_first = first[i][:2]
        cycle_second, level_second = second[j][:2]
        if level_first == level_second and abs(cycle_second - cycle_first) <= window:
            offset = cycle_second - cycle_first
            offsets[offset] += 1
            if not changes or changes[-1][3] != offset:
                changes.append((i, cycle_first, cycle_second, offset))
            i += 1
            j += 1
        elif cycle_first <= cycle_second:
            unpaired[0] += 1
            i += 1
        else:
            unpaired[1] += 1
            j += 1
    return offsets, changes, unpaired, (len(first) - i, len(second) - j)


def read_sequence(groups):
    """AXI reads as address, data, address cycle and data cycle, the k-th address with the k-th data."""
    return [(address, data.split()[0], cycle, data_cycle) for (cycle, address), (data_cycle, data)
            in zip(groups["axi_ar"], groups["axi_r"])]


def aligned_reads(sequences):
    """Reads of the two levels aligned by address and data: the pairs that agree, and each stretch that differs."""
    keys = [["%s=%s" % read[:2] for read in sequence] for sequence in sequences]
    matcher = difflib.SequenceMatcher(None, keys[0], keys[1], autojunk=False)
    pairs = []
    stretches = []
    for tag, first_low, first_high, second_low, second_high in matcher.get_opcodes():
        if tag == "equal":
            pairs.extend(zip(sequences[0][first_low:first_high], sequences[1][second_low:second_high]))
            continue
        first = sequences[0][first_low:first_high]
        second = sequences[1][second_low:second_high]
        # Reads that one level alone makes, all of the register that it reads next, are more turns of a
        # polling loop. Their values still count as a difference, but the bench asked for nothing else.
        poll = False
        for reads, other, sequence, high in ((first, second, sequences[0], first_high),
                                             (second, first, sequences[1], second_high)):
            if reads and not other and high < len(sequence):
                poll = all(read[0] == sequence[high][0] for read in reads)
        same_addresses = [read[0] for read in first] == [read[0] for read in second]
        stretches.append({"poll": poll, "requests_equal": poll or same_addresses, "first": first, "second": second,
                          "at": (first_low, second_low)})
    return pairs, stretches


def reads_text(reads, limit=3):
    if not reads:
        return "none"
    shown = ", ".join("%s=%s" % read[:2] for read in reads[:limit])
    return shown + (" and %d more" % (len(reads) - limit) if len(reads) > limit else "")


def read_key(stretch):
    return "reads %d/%d: %s / %s" % (stretch["at"][0], stretch["at"][1], reads_text(stretch["first"], 8),
                                     reads_text(stretch["second"], 8))


def describe_mismatch(first, second, index, other):
    """The first difference as an edit of the content sequences, around the first mismatching event."""
    low_first = max(0, index - 8)
    low_second = max(0, other - 8)
    window_first = [content for cycle, content in first[low_first:index + 400]]
    window_second = [content for cycle, content in second[low_second:other + 400]]
    matcher = difflib.SequenceMatcher(None, window_first, window_second, autojunk=False)
    for tag, first_low, first_high, second_low, second_high in matcher.get_opcodes():
        if tag == "equal":
            continue
        shown_first = " | ".join(window_first[first_low:first_low + 3])
        shown_second = " | ".join(window_second[second_low:second_low + 3])
        if tag == "insert":
            return "%s has %d more from its event %d: %s" % (LEVELS[1], second_high - second_low,
                                                             low_second + second_low, shown_second)
        if tag == "delete":
            return "%s has %d more from its event %d: %s" % (LEVELS[0], first_high - first_low,
                                                             low_first + first_low, shown_first)
        return "events %d to %d replaced: %s against %s" % (low_first + first_low, low_first + first_high - 1,
                                                           shown_first, shown_second)
    return "no edit found in the window"


def offsets_summary(offsets):
    if not offsets:
        return "no common events"
    low = min(offsets)
    high = max(offsets)
    mode = max(sorted(offsets), key=lambda value: offsets[value])
    total = sum(offsets.values())
    return "offsets %s..%s, most often %s (%d of %d)" % (offset_text(low), offset_text(high), offset_text(mode),
                                                         offsets[mode], total)


# FUNCTION AT THE PORTS
def reset_segments(events):
    """Core reset segment index of every event, counting assertions of rst_n."""
    segment = 0
    marked = []
    for cycle, group, content in events:
        if group == "rst_n" and content == "0":
            segment += 1
        marked.append((cycle, group, content, segment))
    return marked


def commits(groups):
    """COMMIT writes with a 1 in bit 0, as (handshake cycle, response)."""
    writes = collections.defaultdict(dict)
    for cycle, content in groups["axi_aw"]:
        writes[cycle]["address"] = int(content, 16)
    for cycle, content in groups["axi_w"]:
        data, strobe = content.split()
        writes[cycle]["data"] = int(data, 16)
        writes[cycle]["strobe"] = int(strobe, 16)
    responses = groups["axi_b"]
    found = []
    for cycle in sorted(writes):
        write = writes[cycle]
        if write.get("address", -1) & ~3 != COMMIT_ADDRESS:
            continue
        if not (write.get("data", 0) & 1 and write.get("strobe", 0) & 1):
            continue
        response = next((content for response_cycle, content in responses if response_cycle > cycle), "none")
        found.append((cycle, response))
    return found


def busy_window(groups, commit_cycle):
    """The STATUS reads after a COMMIT between which BUSY fell, and the last core reset release before it."""
    last_busy = None
    for (cycle, address), (data_cycle, data) in zip(groups["axi_ar"], groups["axi_r"]):
        if cycle <= commit_cycle or int(address, 16) != STATUS_ADDRESS:
            continue
        if int(data.split()[0], 16) & 1:
            last_busy = cycle
        else:
            release = max([release for release, level in groups["rst_n"] if level == "1" and release < commit_cycle],
                          default=0)
            return last_busy if last_busy is not None else commit_cycle, cycle, release
    return None


def after_commit(groups, commit_cycle):
    cells = groups["cell_offer"]
    first_cell = next((cycle for cycle, content in cells if cycle > commit_cycle), None)
    first_frame = next((cycle for cycle, content in cells if cycle > commit_cycle and content.split()[1][2] == "1"),
                       None)
    return first_cell, first_frame


def lane_latencies(events):
    """Cycles from each lane transfer to the same cell's offer at the output, by (segment, lane, data)."""
    accepted = {}
    latency = {}
    unmatched = 0
    for cycle, group, content, segment in reset_segments(events):
        if group.startswith("lane") and not group.startswith("lane_ready"):
            accepted[(segment, content)] = cycle
        elif group == "cell_offer":
            data, markers, kind = content.split()
            if kind != "0":
                continue
            key = (segment, data)
            if key in accepted:
                latency[key] = cycle - accepted.pop(key)
            else:
                unmatched += 1
    return latency, unmatched


def ready_fill(events):
    """Cells on each lane between its port and the output port (transfers in less cells out) at each edge."""
    fill = [0] * LANES
    falls = collections.Counter()
    rises = collections.Counter()
    highest = 0
    in_reset = False
    released = [False] * LANES
    # A ready edge seen at edge c was set by the flop at edge c - 1, so it is judged on the transfers before
    # edge c, and a reset changes after the edge of its cycle.
    order = {"rst_n": 2}
    for group in EDGE_GROUPS:
        order[group] = 0
    for cycle, group, content in sorted(events, key=lambda event: (event[0], order.get(event[1], 1))):
        if group == "rst_n":
            in_reset = content == "0"
            if in_reset:
                fill = [0] * LANES
                released = [False] * LANES
        elif group.startswith("lane_ready"):
            if in_reset:
                continue
            lane = int(group[len("lane_ready"):])
            if content == "1" and not released[lane]:
                released[lane] = True
                continue
            (falls if content == "0" else rises)[fill[lane]] += 1
        elif group.startswith("lane"):
            lane = int(group[len("lane"):])
            fill[lane] += 1
            highest = max(highest, fill[lane])
        elif group == "cell":
            data, markers, kind = content.split()
            if kind == "0" and int(data[0], 16) < LANES:
                fill[int(data[0], 16)] -= 1
    return falls, rises, highest


def first_transfers(events):
    """For every reset release, the edge after it of the first transfer on each interface."""
    interfaces = {"rst_n": ["lane%d" % lane for lane in range(LANES)] + ["l1_rx", "l1_tx", "cell"],
                  "axi_aresetn": ["axi_aw", "axi_ar"]}
    releases = []
    pending = {}
    for cycle, group, content in events:
        if group in interfaces:
            if content == "1":
                release = {"reset": group, "cycle": cycle, "first": {}}
                releases.append(release)
                pending[group] = release
            else:
                pending.pop(group, None)
            continue
        for reset, release in pending.items():
            if group in interfaces[reset] and group not in release["first"]:
                release["first"][group] = cycle - release["cycle"]
    return releases


def release_text(release):
    first = release["first"]
    if release["reset"] == "rst_n":
        lanes = sorted(set(first.get("lane%d" % lane, None) for lane in range(LANES)), key=lambda x: (x is None, x))
        lane_text = ",".join("-" if value is None else str(value) for value in lanes)
        return "lanes %s, l1_rx %s, l1_tx %s, cell %s" % (lane_text, first.get("l1_rx", "-"), first.get("l1_tx", "-"),
                                                        first.get("cell", "-"))
    return "write %s, read %s" % (first.get("axi_aw", "-"), first.get("axi_ar", "-"))


def distribution(counter):
    if not counter:
        return "none"
    mode = max(sorted(counter), key=lambda value: counter[value])
    return "%d..%d, most often %d (%d of %d)" % (min(counter), max(counter), mode, counter[mode],
                                                 sum(counter.values()))


# STATED DIFFERENCES
def load_stated(path):
    """Stated differences of the list file, as reason by (run, group, key)."""
    stated = collections.OrderedDict()
    if path == "none":
        return stated
    with open(path) as source:
        for number, text in enumerate(source, 1):
            if not text.strip():
                continue
            fields = [field.strip() for field in text.rstrip("\n").split(" | ")]
            if len(fields) != 4 or not all(fields):
                raise TraceError("%s line %d is not 'run | group | key | reason': %r" % (path, number, text[:80]))
            entry = tuple(fields[:3])
            if entry in stated:
                raise TraceError("%s line %d repeats a stated difference" % (path, number))
            stated[entry] = fields[3]
    return stated


def difference_label(group, key):
    """A short name for a difference in the result line, such as 'ERRORS read' or 'STATUS poll'."""
    match = re.match(r"^reads \d+/\d+: (.*) / (.*)$", key)
    if group != "axi_read" or not match:
        return "%s difference" % group
    sides = [side for side in match.groups() if side != "none"]
    addresses = set(read.split("=")[0] for side in sides for read in side.split(", "))
    names = "/".join(REGISTERS.get(int(address, 16), "register " + address) for address in sorted(addresses))
    return "%s %s" % (names, "poll" if len(sides) == 1 else "read")


# THE BENCH'S OWN REQUESTS
def requests_differ(results, sequences, stretches, ends):
    """Cycle in each level of the first request of the bench that differs, and a description of it.

    Requests are the AXI writes, the read addresses and the resets. Each candidate gives a cycle in each level,
    and the earliest of each level is taken, so that nothing after a difference in either level is compared.
    """
    found = []
    for name in REQUEST_GROUPS:
        result = results[name]
        if result["first_mismatch"]:
            index, other, segment, cycle_first, content_first, cycle_second, content_second = result["first_mismatch"]
            found.append((cycle_first, cycle_second, "%s event %d/%d, '%s' against '%s'" % (
                name, index, other, content_first, content_second)))
        if result["first_missing"]:
            level, index, segment, cycle, content, other_cycle = result["first_missing"]
            cycles = (cycle, other_cycle) if level == LEVELS[0] else (other_cycle, cycle)
            found.append(cycles + ("%s event %d of %s alone, '%s'" % (name, index, level, content),))
    for stretch in stretches:
        if stretch["requests_equal"]:
            continue
        cycles = [sequence[low][2] if low < len(sequence) else end
                  for sequence, low, end in zip(sequences, stretch["at"], ends)]
        found.append((cycles[0], cycles[1], "AXI read %d/%d, %s against %s" % (
            stretch["at"][0], stretch["at"][1], reads_text(stretch["first"]), reads_text(stretch["second"]))))
        break
    if not found:
        return None
    return min(candidate[0] for candidate in found), min(candidate[1] for candidate in found), min(found)[2]


def before(events, cycle):
    kept = [event for event in events if event[0] < cycle]
    left = collections.Counter(event[1] for event in events if event[0] >= cycle)
    return kept, left


# ONE RUN
def compare_run(run, first_path, second_path, work, list_path):
    report = []
    misses = []

    def say(text, shown=True):
        report.append(text)
        if shown:
            print(text)

    stated = load_stated(list_path)
    events_first, end_first = read_trace(first_path)
    events_second, end_second = read_trace(second_path)
    say("run %s: %s ends at cycle %d, %s at cycle %d" % (run, LEVELS[0], end_first, LEVELS[1], end_second))

    # The bench's own requests
    # The bench reacts to the ready signals and draws all its random choices from one sequence, so a level
    # that answers a cycle later can get other requests. From the first one that differs, the two levels
    # no longer run the same test and their events are not compared.
    tagged_first, ends_first = segmented(events_first, end_first)
    tagged_second, ends_second = segmented(events_second, end_second)
    results = {}
    for name in REQUEST_GROUPS:
        results[name] = compare_group(name, tagged_first[name], tagged_second[name], ends_first, ends_second)
    sequences = [read_sequence(by_group(events_first)), read_sequence(by_group(events_second))]
    pairs, stretches = aligned_reads(sequences)
    cut = requests_differ(results, sequences, stretches, (end_first, end_second))
    left = [collections.Counter(), collections.Counter()]
    if cut:
        events_first, left[0] = before(events_first, cut[0])
        events_second, left[1] = before(events_second, cut[1])
        end_first, end_second = cut[0], cut[1]
        say("  the bench's requests differ from %s (cycles %d and %d)" % (cut[2], cut[0], cut[1]))
    else:
        say("  the bench's requests (AXI writes, read addresses and resets) are equal, but for turns of polling loops")

    groups_first = by_group(events_first)
    groups_second = by_group(events_second)
    tagged_first, ends_first = segmented(events_first, end_first)
    tagged_second, ends_second = segmented(events_second, end_second)
    sequences = [read_sequence(groups_first), read_sequence(groups_second)]
    pairs, stretches = aligned_reads(sequences)
    for name in GROUPS:
        results[name] = compare_group(name, tagged_first[name], tagged_second[name], ends_first, ends_second,
                                      open_end=cut is not None)
    differences = []

    # Event groups
    for name in GROUPS:
        result = results[name]
        counts = result["counts"]
        if counts == [0, 0]:
            continue
        if name in EDGE_GROUPS:
            # Edges are paired by time rather than by count, since a ready that toggles once more in one
            # level would shift every later pair.
            offsets, changes, unpaired, tails = pair_edges(tagged_first[name], tagged_second[name], EDGE_WINDOW)
            result["offsets"] = dict(offsets)
            result["changes"] = changes
            say("  %-14s edges %d/%d, %d paired within %d cycles, %s, unpaired %d/%d, %d/%d after the last pair"
                % (name, counts[0], counts[1], sum(offsets.values()), EDGE_WINDOW, offsets_summary(offsets),
                   unpaired[0], unpaired[1], tails[0], tails[1]))
        elif name in ("axi_ar", "axi_r"):
            # A polling loop that turns once more shifts every later read, so reads are compared aligned
            # (below) and the offsets here are those of the aligned pairs.
            column = 2 if name == "axi_ar" else 3
            result["offsets"] = dict(collections.Counter(second[column] - first[column] for first, second in pairs))
            result["changes"] = []
            say("  %-14s events %d/%d, compared as aligned reads, %s" % (name, counts[0], counts[1],
                                                                       offsets_summary(result["offsets"])))
            continue
        else:
            verdict = "events %d/%d, %s" % (counts[0], counts[1], "CONTENT DIFFERS" if result["mismatches"]
                                            or result["missing"] else "content equal")
            if result["cut"]:
                verdict += ", %d cut by a reset, the end or the point where the requests differ" % result["cut"]
            say("  %-14s %s, %s" % (name, verdict, offsets_summary(result["offsets"])))
        changes = result["changes"]
        if len(changes) > 1 or (changes and changes[0][3] != 0):
            shown = changes[:SHOWN_CHANGES]
            text = ", ".join("event %d (cycles %d and %d): %s" % (index, cycle_first, cycle_second,
                                                                offset_text(offset))
                             for index, cycle_first, cycle_second, offset in shown)
            more = " and %d more changes" % (len(changes) - len(shown)) if len(changes) > len(shown) else ""
            say("    %d change%s of offset from %s%s" % (len(changes), "" if len(changes) == 1 else "s", text, more))
            for index, cycle_first, cycle_second, offset in changes:
                say("    change at event %d cycles %d %d offset %s" % (index, cycle_first, cycle_second,
                                                                        offset_text(offset)), shown=False)
        if name in EDGE_GROUPS:
            continue
        if result["first_mismatch"]:
            index, other, segment, cycle_first, content_first, cycle_second, content_second = result["first_mismatch"]
            key = "events %d..%d, %d differ, first '%s' / '%s'" % (index, result["last_mismatch"], result["mismatches"],
                                                                   content_first, content_second)
            detail = describe_mismatch(groups_first[name], groups_second[name], index, other)
            differences.append((name, key, cycle_first, cycle_second, detail))
        if result["first_missing"]:
            level, index, segment, cycle, content, other_cycle = result["first_missing"]
            key = "%d events of %s alone from its event %d, first '%s'" % (result["missing"], level, index, content)
            cycles = (cycle, other_cycle) if level == LEVELS[0] else (other_cycle, cycle)
            differences.append((name, key) + cycles + ("",))

    # AXI reads aligned
    polls = sum(1 for stretch in stretches if stretch["poll"])
    say("  AXI reads aligned by address and data: %d/%d reads, %d stretches differ, %d of them more turns of a "
        "polling loop in one level" % (len(sequences[0]), len(sequences[1]), len(stretches), polls))
    for stretch in stretches:
        cycles = [sequence[low][2] if low < len(sequence) else end
                  for sequence, low, end in zip(sequences, stretch["at"], (end_first, end_second))]
        differences.append(("axi_read", read_key(stretch), cycles[0], cycles[1],
                            "more turns of a polling loop" if stretch["poll"] else ""))

    # Commits
    commits_first = commits(groups_first)
    commits_second = commits(groups_second)
    say("  COMMIT writes: %d/%d" % (len(commits_first), len(commits_second)))
    frame_offsets = collections.Counter()
    cell_offsets = collections.Counter()
    for number, (commit_first, commit_second) in enumerate(zip(commits_first, commits_second)):
        cell_first, frame_first = after_commit(groups_first, commit_first[0])
        cell_second, frame_second = after_commit(groups_second, commit_second[0])
        line = ("    COMMIT %d: handshake %d/%d (%s/%s), first cell after it %s/%s, first frame start after it %s/%s"
                % (number, commit_first[0], commit_second[0], commit_first[1], commit_second[1], cell_first,
                   cell_second, frame_first, frame_second))
        say(line, shown=number == 0)
        if cell_first is not None and cell_second is not None:
            cell_offsets[(cell_second - commit_second[0]) - (cell_first - commit_first[0])] += 1
        if frame_first is not None and frame_second is not None:
            frame_offsets[(frame_second - commit_second[0]) - (frame_first - commit_first[0])] += 1
    if commits_first and commits_second:
        say("    from each COMMIT, offset of the first cell %s, of the first frame start %s"
            % (distribution(cell_offsets), distribution(frame_offsets)))

    # BUSY is seen only at the bench's STATUS reads. Two levels agree on when it fell, counted from the core
    # reset release, if the windows between the last read with BUSY high and the first with it low overlap.
    windows = [0, 0, 0]
    falls = [collections.Counter(), collections.Counter()]
    for number, (commit_first, commit_second) in enumerate(zip(commits_first, commits_second)):
        window_first = busy_window(groups_first, commit_first[0])
        window_second = busy_window(groups_second, commit_second[0])
        if window_first is None or window_second is None:
            windows[2] += 1
            continue
        falls[0][window_first[1] - commit_first[0]] += 1
        falls[1][window_second[1] - commit_second[0]] += 1
        low = max(window_first[0] - window_first[2], window_second[0] - window_second[2])
        high = min(window_first[1] - window_first[2], window_second[1] - window_second[2])
        windows[0 if low < high else 1] += 1
        say("    COMMIT %d: BUSY fell after STATUS reads at +%d/+%d and before +%d/+%d from the core reset release"
            % (number, window_first[0] - window_first[2], window_second[0] - window_second[2],
               window_first[1] - window_first[2], window_second[1] - window_second[2]), shown=False)
    if sum(windows):
        say("    BUSY first read low after each COMMIT: %s %s, %s %s; the windows of the fall, from the core reset "
            "release, overlap in %d commits and miss in %d, %d without a read of BUSY low"
            % (LEVELS[0], distribution(falls[0]), LEVELS[1], distribution(falls[1]), windows[0], windows[1],
               windows[2]))

    # Lane to output latency
    latency_first, unmatched_first = lane_latencies(events_first)
    latency_second, unmatched_second = lane_latencies(events_second)
    both = set(latency_first) & set(latency_second)
    difference = collections.Counter(latency_second[key] - latency_first[key] for key in both)
    say("  lane cell to output: %s %s, %s %s; same cell, %s minus %s: %s"
        % (LEVELS[0], distribution(collections.Counter(latency_first.values())), LEVELS[1],
           distribution(collections.Counter(latency_second.values())), LEVELS[1], LEVELS[0], distribution(difference)))
    for level, unmatched in zip(LEVELS, (unmatched_first, unmatched_second)):
        if unmatched:
            differences.append(("lane_to_cell", "%d data cells of %s match no lane transfer" % (unmatched, level),
                                -1, -1, ""))

    # lane_ready near full
    fills = []
    for level, events in zip(LEVELS, (events_first, events_second)):
        falls, rises, highest = ready_fill(events)
        fills.append((falls, rises, highest))
        say("  lane_ready, %s: falls at a fill of %s, rises at %s, highest fill %d"
            % (level, distribution(falls), distribution(rises), highest))

    # Resets and first transfers
    releases_first = first_transfers(events_first)
    releases_second = first_transfers(events_second)
    say("  reset releases: %d/%d" % (len(releases_first), len(releases_second)))
    summary = collections.Counter()
    for number, (release_first, release_second) in enumerate(zip(releases_first, releases_second)):
        text_first = release_text(release_first)
        text_second = release_text(release_second)
        summary[(release_first["reset"], text_first, text_second)] += 1
        say("    %s release %d at cycle %d/%d: first transfer on edge %s / %s"
            % (release_first["reset"], number, release_first["cycle"], release_second["cycle"], text_first,
               text_second), shown=False)
    for (reset, text_first, text_second), count in sorted(summary.items()):
        same = "both levels" if text_first == text_second else "differs"
        say("    %s, %d releases, first transfer on edge: %s (%s%s)"
            % (reset, count, text_first, same, "" if text_first == text_second else ", %s: %s" % (LEVELS[1],
                                                                                                   text_second)))

    # What was not compared
    uncompared = {}
    if cut:
        for name in CONTENT_GROUPS:
            counts = [left[0][name], left[1][name]]
            if name not in ("axi_ar", "axi_r"):
                counts = [count + extra for count, extra in zip(counts, results[name]["cut_end"])]
            else:
                unpaired = abs(len(groups_first[name]) - len(groups_second[name]))
                counts[0 if len(groups_first[name]) > len(groups_second[name]) else 1] += unpaired
            if counts != [0, 0]:
                uncompared[name] = counts
        say("  not compared from cycle %d (%s) / %d (%s): the bench's requests differ; events left uncompared, %s/%s: "
            "%s" % (cut[0], LEVELS[0], cut[1], LEVELS[1], LEVELS[0], LEVELS[1],
                    ", ".join("%s %d/%d" % (name, counts[0], counts[1]) for name, counts in uncompared.items())))

    # Content differences against the stated ones
    seen = set()
    stated_count = 0
    for group, key, cycle_first, cycle_second, detail in differences:
        entry = (run, group, key)
        where = " (cycles %d/%d)" % (cycle_first, cycle_second) if cycle_first >= 0 else ""
        if entry in stated:
            seen.add(entry)
            stated_count += 1
            say("  stated %s %s: %s%s: %s" % (run, group, key, where, stated[entry]))
        else:
            text = "MISS %s %s: not a stated difference: %s" % (run, group, key)
            say("  %s%s%s" % (text, where, "; " + detail if detail else ""))
            misses.append(text)
    unseen = [entry for entry in stated if entry[0] == run and entry not in seen]
    for entry in unseen:
        text = "MISS %s %s: stated difference not seen: %s" % entry
        say("  " + text)
        misses.append(text)

    if not differences and not misses:
        verdict = "content equal"
    elif not misses:
        verdict = "content equal but for %d stated difference%s" % (stated_count, "" if stated_count == 1 else "s")
    else:
        verdict = "CONTENT DIFFERS, %d not stated, %d stated but not seen" % (len(misses) - len(unseen), len(unseen))
    if cut:
        verdict += ", compared up to cycle %d/%d" % (cut[0], cut[1])
    say("RUN %s: %s" % (run, verdict))
    with open(os.path.join(work, "report.txt"), "w") as out:
        out.write("\n".join(report) + "\n")
    with open(os.path.join(work, "result.json"), "w") as out:
        json.dump({"run": run, "passed": not misses, "misses": misses,
                   "stated": [{"group": group, "key": key, "label": difference_label(group, key)}
                              for group, key, cycle_first, cycle_second, detail in differences
                              if (run, group, key) in stated],
                   "cut": list(cut[:2]) if cut else None, "cut_reason": cut[2] if cut else None,
                   "uncompared": uncompared,
                   "offsets": {name: {str(key): value for key, value in results[name]["offsets"].items()}
                               for name in GROUPS},
                   "changes": {name: len(results[name]["changes"]) for name in GROUPS},
                   "latency_difference": {str(key): value for key, value in difference.items()},
                   "ready_fall_fill": [{str(key): value for key, value in fill[0].items()} for fill in fills]}, out)
    return 0 if not misses else 1


# ALL RUNS
def total(work, failed, list_path, runs):
    stated = load_stated(list_path)
    passed = []
    failing = []
    labels = collections.OrderedDict()
    cuts = []
    cell_offsets = []
    for run in runs:
        path = os.path.join(work, run, "result.json")
        if not os.path.exists(path):
            continue
        with open(path) as source:
            result = json.load(source)
        if result["passed"]:
            passed.append(run)
        else:
            failing.append("%s %d misses" % (run, len(result["misses"])))
        for difference in result["stated"]:
            labels.setdefault(run, collections.Counter())[difference["label"]] += 1
        if result["cut"]:
            cuts.append((run, result["cut"]))
        offsets = {int(key): value for key, value in result["offsets"]["cell_offer"].items()}
        if offsets:
            mode = max(sorted(offsets), key=lambda value: offsets[value])
            cell_offsets.append("%s %s..%s (%s most often)" % (run, offset_text(min(offsets)),
                                                               offset_text(max(offsets)), offset_text(mode)))
    strays = [entry for entry in stated if entry[0] not in runs]
    for entry in strays:
        print("MISS %s %s: stated difference of a run that is not made: %s" % entry)

    count = sum(sum(counter.values()) for counter in labels.values())
    if count:
        named = "; ".join("%s: %s" % (run, ", ".join("%d %s%s" % (number, label, "" if number == 1 else "s")
                                                     for label, number in counter.items()))
                          for run, counter in labels.items())
        content = "content equal but for %d stated difference%s (%s)" % (count, "" if count == 1 else "s", named)
    else:
        content = "content equal"
    if cuts:
        compared = "%s compared up to cycles %s (%s) and %s (%s), where the bench's requests differ" % (
            ", ".join(run for run, cut in cuts), ", ".join(str(cut[0]) for run, cut in cuts), LEVELS[0],
            ", ".join(str(cut[1]) for run, cut in cuts), LEVELS[1])
    else:
        compared = "every run compared to its end"
    offsets_text = "offsets of the cells offered " + (", ".join(cell_offsets) if cell_offsets else "none")
    if failed == 0 and not failing and not strays and len(passed) == len(runs):
        print("LEVEL COMPARISON: PASS, %d runs, %s; %s; %s" % (len(runs), content, compared, offsets_text))
        return 0
    parts = []
    if failed or len(passed) + len(failing) < len(runs):
        parts.append("%d of %d runs failed or could not be compared" % (len(runs) - len(passed) - len(failing),
                                                                        len(runs)))
    if failing:
        parts.append("content differs from the stated differences in %s" % "; ".join(failing))
    if strays:
        parts.append("%d stated differences name a run that is not made" % len(strays))
    print("LEVEL COMPARISON: FAIL, %d runs, %s; %s; %s" % (len(runs), "; ".join(parts), compared, offsets_text))
    return 1


# BROKEN COPIES
def pick_cell(lines):
    """A cell in the second half of the trace that ends a symbol, taken as offered, with no cell in the next cycle."""
    cells = [(number, int(line.split()[0])) for number, line in enumerate(lines) if line.split()[1] == "cell"]
    cycles = set(cycle for number, cycle in cells)
    for index in range(len(cells) // 2, len(cells)):
        number, cycle = cells[index]
        offer = number - 1
        while offer >= 0 and lines[offer].split()[1] != "cell_offer":
            offer -= 1
        fields = lines[number].split()
        if (fields[3][1] == "1" and cycle + 1 not in cycles and offer >= 0
                and lines[offer].split()[0] == fields[0] and lines[offer].split()[2:] == fields[2:]):
            return index, number, offer, cycle
    raise TraceError("no cell with a free cycle after it")


def broken_copy(mode, path, out):
    """A copy of a trace with one output cell, offer and transfer, a cycle late or with one data bit changed."""
    with open(path) as source:
        lines = source.read().splitlines()
    index, number, offer, cycle = pick_cell(lines)
    data = lines[number].split()[2]
    for line in (offer, number):
        fields = lines[line].split()
        if mode == "delay":
            fields[0] = str(cycle + 1)
        else:
            fields[2] = "%08x" % (int(data, 16) ^ 1)
        lines[line] = " ".join(fields)
    if mode == "delay":
        print("BROKEN cell event %d delayed from cycle %d to %d" % (index, cycle, cycle + 1))
    else:
        print("BROKEN cell event %d at cycle %d changed from %s to %08x" % (index, cycle, data, int(data, 16) ^ 1))
    with open(out, "w") as target:
        target.write("\n".join(lines) + "\n")
    return 0


def changed_read(list_path, run, path, out):
    """A copy of the second level's trace with the value of one stated ERRORS read changed."""
    pattern = re.compile(r"^reads (\d+)/(\d+): (014=[0-9a-f]{8}) / 014=([0-9a-f]{8})$")
    entry = next(((group, key) for (name, group, key) in load_stated(list_path)
                  if name == run and group == "axi_read" and pattern.match(key)), None)
    if entry is None:
        raise TraceError("%s states no ERRORS read of %s" % (list_path, run))
    first_index, second_index, first_read, value = pattern.match(entry[1]).groups()
    changed = "%08x" % (int(value, 16) ^ 0x100)
    with open(path) as source:
        lines = source.read().splitlines()
    reads = 0
    started = False
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[1] in ("rst_n", "axi_aresetn") and fields[2] == "0":
            started = True
        if not started or fields[1] != "axi_r":
            continue
        if reads == int(second_index):
            if fields[2] != value:
                raise TraceError("read %s of %s is %s, not %s" % (second_index, path, fields[2], value))
            fields[2] = changed
            lines[number] = " ".join(fields)
            break
        reads += 1
    else:
        raise TraceError("%s has no read %s" % (path, second_index))
    with open(out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("BROKEN ERRORS read %s changed from %s to %s" % (second_index, value, changed))
    print("BROKEN stated key: %s" % entry[1])
    print("BROKEN changed key: reads %s/%s: %s / 014=%s" % (first_index, second_index, first_read, changed))
    return 0


def main(arguments):
    global LEVELS
    try:
        if len(arguments) in (6, 8) and arguments[0] == "compare":
            if len(arguments) == 8:
                LEVELS = tuple(arguments[6:8])
            return compare_run(*arguments[1:6])
        if len(arguments) >= 4 and arguments[0] == "total":
            return total(arguments[1], int(arguments[2]), arguments[3], arguments[4:])
        if len(arguments) == 3 and arguments[0] in ("delay", "change"):
            return broken_copy(*arguments)
        if len(arguments) == 5 and arguments[0] == "change-read":
            return changed_read(*arguments[1:])
    except (OSError, TraceError, ValueError, IndexError) as error:
        print("MISS %s" % error)
        return 2
    print(__doc__.strip())
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
