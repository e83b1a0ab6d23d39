#!/usr/bin/env python3
"""Longest wait of a cluster from its cl_valid to the frame that starts it.

The waiting slots, the frame starts and the hold are taken cycle by cycle as
rtl/cfr_solver.sv and rtl/cfr_sched.sv have them. A frame starts in every
cycle with phase 0. The slots that are valid and not held (the hold of the
cycle before, released by the antenna's cl_valid) are startable, and the
frame takes the older of them, else the one there is. The start is cancelled
when cl_hold of the chosen antenna is high in that cycle, and then no
cluster starts. For each antenna, since counts the cycles from the last rows
cycle up to 64. A cluster's cl_valid comes 5 cycles after its rows cycle
unless another rows cycle of the antenna comes in between. It replaces the
antenna's waiting cluster when since <= 63 and the slot is valid or
since <= 5. cl_hold rises for the rows cycle when since <= 62 in the cycle
before, then follows the replacement and falls after the cl_valid.

Each cycle the search chooses whether antenna 0, antenna 1 or neither takes
the rows of a cluster in the next cycle, under these rules:

* the two antennas never take rows in the same cycle, because their closes
  reach the scheduler in different cycles;
* rows cycles of one antenna are at least 63 cycles apart. Closes are at
  least 64 cycles apart, because 32 samples are at least two cycles apart,
  and antenna 1's close is one cycle late when antenna 0 closes in the same
  cycle;
* after the rows of a window closed by the timeout, the next rows may come
  any number of cycles later, once, and the rule above holds again after
  that;
* a timeout close comes at least 159 cycles after the previous rows cycle of
  its antenna (160 from the window's first sample, which is on the port
  when the previous window closes, less the late cycle). The search takes
  this as 70, a weaker rule. The checks pass from 67 up, and at 66 a
  waiting cluster can be overwritten.

A window that books nothing forms no cluster, and the rules still hold for
the clusters that are formed. The search starts from reset, with empty slots
in frame phase 0, and may let any number of cycles pass before the first
rows, so every phase of the arrivals against the frames is covered. The
states are finite, and the search visits all that can be reached, so the
figures are maxima over every arrival sequence.

Every start must come at most WAIT cycles after the cluster's cl_valid, and
a cluster that is not replaced must not still wait WAIT + 1 cycles after it.
A cl_valid must not overwrite a waiting cluster other than the one it
replaces, and a replaced cluster must never start. The largest wait is
printed with a sequence that reaches it, and so is the largest wait of a
cluster that a cancelled frame passed over.

The same step then replays the rows cycles of the bench cases that replace
and cancel, computed by the stream model at the RTL's latencies, and each
cluster must start in the cycle in which the model starts it. A case whose
rows break the rules above also fails.

The script exits with 0 when every state has been visited and every check
passes, with 1 when a check fails, and with 2 when the time limit ends the
search first.
"""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfr_model  # noqa: E402

FRAME = cfr_model.FRAME
WAIT = cfr_model.WAIT_MAX
PRESENT = cfr_model.RTL_TIMING["present"] - cfr_model.RTL_TIMING["rows"]
SINCE_TOP = 64
REPLACE_SINCE = 63
HOLD_SINCE = 62
SPACING = cfr_model.SLOT_SPACING - 1
TIMEOUT_GAP = 70

CASES = [("cancel", ""), ("replace", ""), ("replace", "_later"), ("replace", "_reused"),
         ("slotpair", ""), ("rounds", ""), ("late", ""), ("hold", ""), ("columns", ""),
         ("burst", ""), ("dense", "")]

# fields of one antenna's part of the state
COUNT, QUICK, FORMS, HOLD, HELD, VALID, AGE, BEHIND, REPLACED, PASSED = range(10)


class Undecided(Exception):
    pass


class Rules:
    def __init__(self, frame, wait, spacing, timeout_gap):
        self.frame = frame
        self.wait = wait
        self.spacing = spacing
        self.timeout_gap = timeout_gap
        self.top = max(timeout_gap, wait + PRESENT + 1, spacing, SINCE_TOP + 1)
        self.empty = (self.top, 0, 0, 0, 0, 0, 0, 0, 0, 0)

    def age(self, part):
        """Cycles since the waiting cluster's cl_valid, from the count while
        it is the antenna's last cluster."""
        if part[BEHIND] == 0:
            return part[COUNT] - PRESENT
        return part[AGE]

    def advance(self, part, started, passed_over, forms_next):
        """One antenna's part in the next cycle, and whether a waiting
        cluster was lost; None when forms_next breaks the arrival rules."""
        count, quick, forms, hold, held, valid, age, behind, replaced, passed = part
        since = min(count, SINCE_TOP)
        arriving = count == PRESENT
        replace = since <= REPLACE_SINCE and (valid or since <= PRESENT)
        if valid:
            age = self.age(part)
        remain = valid and not started
        lost = False

        # slot
        if arriving:
            lost = remain and not replaced
            valid, passed = 1, 0
            replaced = 1 if forms and replace else 0
            behind, age = (1, 1) if forms else (0, 0)
        elif remain:
            age = min(age + 1, self.wait + 1)
            passed = passed or passed_over
            if forms:
                replaced = replaced or (replace and behind == 0)
                behind = min(behind + 1, 2)
        else:
            valid = age = behind = replaced = passed = 0

        # hold, as cl_hold and the solver's registered copy
        if forms_next and since <= HOLD_SINCE:
            hold_next = 1
        elif forms:
            hold_next = 1 if replace else 0
        elif arriving:
            hold_next = 0
        else:
            hold_next = hold
        held = 0 if arriving else hold

        # rows spacing
        if forms:
            quick = 1 if count >= self.timeout_gap else 0
            count = 1
        else:
            count = min(count + 1, self.top)
        if forms_next and count < self.spacing and not quick:
            return None, lost
        if count >= self.spacing:
            quick = 0

        if behind == 0:
            age = 0
        return (count, quick, forms_next, hold_next, held, valid, age, behind, replaced, passed), lost

    def frame_start(self, phase, older, parts):
        """Chosen antenna, whether it starts, and whether the start is cancelled."""
        startable = [p[VALID] and not p[HELD] for p in parts]
        if startable[0] and startable[1]:
            chosen = older
        else:
            chosen = 1 if startable[1] else 0
        planned = phase == 0 and (startable[0] or startable[1])
        start = planned and not parts[chosen][HOLD]
        return chosen, start, planned and not start

    def step(self, state, choice):
        """Next state for rows of antenna `choice` (or None) in the next cycle,
        the start of this cycle as (antenna, wait, replaced, passed over) and
        the lost clusters."""
        phase, older, parts = state[0], state[1], state[2:]
        chosen, start, cancel = self.frame_start(phase, older, parts)
        started = None
        if start:
            part = parts[chosen]
            started = (chosen, self.age(part), part[REPLACED], part[PASSED])
        following = []
        lost = []
        for antenna in range(2):
            part, loss = self.advance(parts[antenna], start and chosen == antenna,
                                      cancel and chosen != antenna, choice == antenna)
            if part is None:
                return None, started, lost
            if loss:
                lost.append(antenna)
            following.append(part)
        for antenna in range(2):
            if parts[antenna][COUNT] == PRESENT:
                other = 1 - antenna
                older = other if parts[other][VALID] and not (start and chosen == other) else antenna
        return ((phase + 1) % self.frame, older, following[0], following[1]), started, lost

    def initial(self):
        return (0, 0, self.empty, self.empty)

    def overdue(self, state):
        """Antennas whose waiting cluster, not replaced, has waited past the bound."""
        return [a for a in range(2) if state[2 + a][VALID] and not state[2 + a][REPLACED]
                and self.age(state[2 + a]) > self.wait]


class Search:
    """Breadth-first search over states packed into integers: each antenna's
    part is numbered once, and its steps are kept by number."""

    def __init__(self, rules, deadline):
        self.rules = rules
        self.deadline = deadline
        self.parts = []
        self.number = {}
        self.moves = {}
        self.layers = []
        self.best = None
        self.best_passed = None
        self.failures = []

    def part_number(self, part):
        number = self.number.get(part)
        if number is None:
            number = len(self.parts)
            self.number[part] = number
            self.parts.append(part)
        return number

    def pack(self, state):
        phase, older, first, second = state
        return ((((self.part_number(first) << 20) | self.part_number(second)) << 1 | older) << 6) | phase

    def unpack(self, key):
        return (key & 63, (key >> 6) & 1, self.parts[key >> 27], self.parts[(key >> 7) & 0xFFFFF])

    def move(self, number, started, passed_over, forms_next):
        code = number << 3 | started << 2 | passed_over << 1 | forms_next
        found = self.moves.get(code)
        if found is None:
            part, lost = self.rules.advance(self.parts[number], started, passed_over, forms_next)
            found = (-1 if part is None else self.part_number(part), lost)
            self.moves[code] = found
        return found

    def successors(self, key):
        """Packed successors of a state, with the start of its cycle and the
        antennas whose waiting cluster is lost."""
        rules = self.rules
        phase = key & 63
        older = (key >> 6) & 1
        numbers = (key >> 27, (key >> 7) & 0xFFFFF)
        parts = (self.parts[numbers[0]], self.parts[numbers[1]])
        chosen, start, cancel = rules.frame_start(phase, older, parts)
        started = None
        if start:
            part = parts[chosen]
            started = (chosen, rules.age(part), part[REPLACED], part[PASSED])
        for antenna in range(2):
            if parts[antenna][COUNT] == PRESENT:
                other = 1 - antenna
                older = other if parts[other][VALID] and not (start and chosen == other) else antenna
        base = (older << 6) | ((phase + 1) % rules.frame)
        flags = [(int(start and chosen == a), int(cancel and chosen != a)) for a in range(2)]
        after = []
        lost = []
        for choice in (None, 0, 1):
            first, lost_first = self.move(numbers[0], flags[0][0], flags[0][1], int(choice == 0))
            second, lost_second = self.move(numbers[1], flags[1][0], flags[1][1], int(choice == 1))
            if choice is None:
                lost = [a for a, loss in enumerate((lost_first, lost_second)) if loss]
            if first >= 0 and second >= 0:
                after.append((((first << 20) | second) << 7) | base)
        return after, started, lost

    def run(self):
        rules = self.rules
        start = self.pack(rules.initial())
        seen = {start}
        layer = [start]
        depth = 0
        while layer:
            if time.monotonic() > self.deadline:
                raise Undecided("time limit reached at depth %d with %d states" % (depth, len(seen)))
            self.layers.append(layer)
            following = []
            for key in layer:
                state = self.unpack(key)
                for antenna in rules.overdue(state):
                    self.failures.append(("overdue", depth, key, antenna))
                after, started, lost = self.successors(key)
                self.note(started, depth, key)
                for antenna in lost:
                    self.failures.append(("lost", depth, key, antenna))
                for packed in after:
                    if packed not in seen:
                        seen.add(packed)
                        following.append(packed)
            layer = following
            depth += 1
            if self.failures:
                break
        return len(seen), depth

    def note(self, started, depth, key):
        if started is None:
            return
        antenna, wait, replaced, passed = started
        if replaced:
            self.failures.append(("replaced start", depth, key, antenna))
        if self.best is None or wait > self.best[0]:
            self.best = (wait, depth, key)
        if passed and (self.best_passed is None or wait > self.best_passed[0]):
            self.best_passed = (wait, depth, key)

    def path(self, depth, key):
        """States and choices from reset to the given state."""
        keys = [key]
        choices = []
        for level in range(depth - 1, -1, -1):
            parent = next(k for k in self.layers[level] if keys[-1] in self.successors(k)[0])
            state = self.unpack(parent)
            for choice in (None, 0, 1):
                after = self.rules.step(state, choice)[0]
                if after is not None and self.pack(after) == keys[-1]:
                    break
            keys.append(parent)
            choices.append(choice)
        keys.reverse()
        choices.reverse()
        return [self.unpack(k) for k in keys], choices


def show(rules, states, choices, until_start=None):
    """Print the events of a path: rows, cl_valid, frame starts and holds.
    With until_start, run on without rows until that antenna's cluster starts."""
    state = states[0]
    moves = list(choices)
    lines = []
    cycle = 0
    while True:
        if cycle >= len(moves):
            if until_start is None or cycle > len(moves) + 4 * rules.frame:
                break
            moves.append(None)
        choice = moves[cycle]
        phase, older, parts = state[0], state[1], state[2:]
        events = []
        for antenna in range(2):
            if parts[antenna][FORMS]:
                events.append("rows of antenna %d" % antenna)
            if parts[antenna][COUNT] == PRESENT:
                events.append("cl_valid of antenna %d" % antenna)
        chosen, start, cancel = rules.frame_start(phase, older, parts)
        done = False
        if start:
            wait = rules.age(parts[chosen])
            events.append("frame starts antenna %d, cl_valid %d, wait %d" % (chosen, cycle - wait, wait))
            done = until_start == chosen and cycle >= len(choices)
        elif cancel:
            waiting = [a for a in range(2) if parts[a][VALID] and a != chosen]
            events.append("frame start cancelled by the hold of antenna %d%s" % (
                chosen, "" if not waiting else ", antenna %d waits" % waiting[0]))
        if events:
            lines.append("    cycle %4d (phase %2d): %s" % (cycle, phase, "; ".join(events)))
        if done:
            break
        state, _, _ = rules.step(state, choice)
        if state is None:
            break
        cycle += 1
    for line in lines:
        print(line)


def replay(rules, rows_at, end):
    """Starts of the clusters for rows cycles {cycle: antenna}, as
    (antenna, cl_valid, start), with the number of cancelled frame starts, or
    a string naming a broken rule."""
    if 0 in rows_at:
        return "rows in cycle 0, before the first step"
    state = rules.initial()
    starts = []
    cancels = 0
    for cycle in range(end):
        cancels += rules.frame_start(state[0], state[1], state[2:])[2]
        after, started, lost = rules.step(state, rows_at.get(cycle + 1))
        if started is not None:
            antenna, wait, _, _ = started
            starts.append((antenna, cycle - wait, cycle))
        if lost:
            return "cycle %d: a waiting cluster of antenna %d is overwritten" % (cycle, lost[0])
        if after is None:
            return "rows of antenna %d in cycle %d break the arrival rules" % (rows_at[cycle + 1], cycle + 1)
        state = after
    return starts, cancels


def replay_cases(rules):
    """Replay of the bench cases against the model's own starts: the numbers
    of starts compared, of replaced clusters and of cancelled frame starts, or
    a failure text."""
    timing = cfr_model.RTL_TIMING
    root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    compared = 0
    replaced = 0
    cancels = 0
    for name, segment in CASES:
        setup, stim = cfr_model.read_case(os.path.join(root, name), segment)
        result = cfr_model.simulate(setup, stim, timing=timing)
        trace = result["trace"]
        shared = {(c["ant"], c["time"], c["epoch"]): c.get("shared", 0) for c in trace["closes"]}
        rows_at = {}
        expected = set()
        end = 0
        for cluster in trace["clusters"]:
            if cluster["epoch"] != 0:
                return "%s%s: more than one epoch" % (name, segment)
            rows = cluster["time"] + timing["rows"] + shared[(cluster["ant"], cluster["time"], 0)]
            if rows in rows_at:
                return "%s%s: two rows cycles in cycle %d" % (name, segment, rows)
            rows_at[rows] = cluster["ant"]
            if cluster["start"] is not None:
                expected.add((cluster["ant"], rows + PRESENT, cluster["start"]))
                end = max(end, cluster["start"] + 1)
            elif not cluster["replaced"]:
                return "%s%s: cluster of the close at %d neither starts nor is replaced" % (
                    name, segment, cluster["time"])
            end = max(end, rows + PRESENT + 2 * rules.frame + 1)
        got = replay(rules, rows_at, end)
        if isinstance(got, str):
            return "%s%s: %s" % (name, segment, got)
        got, cancelled = got
        if set(got) != expected:
            return "%s%s: starts %s in the model, %s in the replay" % (
                name, segment, sorted(expected - set(got)), sorted(set(got) - expected))
        compared += len(expected)
        replaced += sum(1 for cluster in trace["clusters"] if cluster["replaced"])
        cancels += cancelled
    return compared, replaced, cancels


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frame", type=int, default=FRAME,
                        help="cycles of a solver frame (default %d)" % FRAME)
    parser.add_argument("--wait", type=int, default=WAIT,
                        help="bound on the wait to prove (default %d, the specification's)" % WAIT)
    parser.add_argument("--spacing", type=int, default=SPACING,
                        help="least distance of two rows cycles of one antenna outside a timeout "
                             "(default %d)" % SPACING)
    parser.add_argument("--timeout-gap", type=int, default=TIMEOUT_GAP,
                        help="least distance of a timeout close from the antenna's previous rows "
                             "cycle (default %d; the design gives %d)" % (TIMEOUT_GAP, cfr_model.TIMEOUT - 1))
    parser.add_argument("--no-replay", action="store_true",
                        help="leave out the replay of the bench cases")
    parser.add_argument("--time-limit", type=float, default=300,
                        help="time limit of the search in seconds (default 300)")
    args = parser.parse_args()

    rules = Rules(args.frame, args.wait, args.spacing, args.timeout_gap)
    began = time.monotonic()
    print("frame %d, rows at least %d apart, timeout close at least %d after the rows "
          "before it, bound %d" % (args.frame, args.spacing, args.timeout_gap, args.wait))

    search = Search(rules, began + args.time_limit)
    try:
        states, depth = search.run()
    except Undecided as error:
        print("UNDECIDED %s" % error)
        return 2
    seconds = time.monotonic() - began
    print("%d states to depth %d in %.1f s" % (states, depth, seconds))

    failed = False
    if search.failures:
        kind, level, key, antenna = search.failures[0]
        print("FAIL %s: antenna %d, reached in %d cycles" % (kind, antenna, level))
        path, choices = search.path(level, key)
        show(rules, path, choices + [None], until_start=antenna if kind == "overdue" else None)
        return 1
    if search.best is not None:
        wait, level, key = search.best
        print("largest wait %d cycles" % wait)
        path, choices = search.path(level, key)
        show(rules, path, choices + [None])
    if search.best_passed is not None:
        wait, level, key = search.best_passed
        print("largest wait of a cluster passed over by a cancelled frame %d cycles" % wait)
        path, choices = search.path(level, key)
        show(rules, path, choices + [None])
    else:
        print("no cancelled frame passes over a waiting cluster")
    if search.best is None or search.best[0] > args.wait:
        failed = True

    if not args.no_replay:
        compared = replay_cases(rules)
        if isinstance(compared, str):
            print("FAIL replay %s" % compared)
            failed = True
        else:
            print("replay of %d bench segments: %d cluster starts as in the model, "
                  "%d clusters replaced, cancelled frame starts %d" % ((len(CASES),) + compared))

    seconds = time.monotonic() - began
    if failed:
        print("FAIL %.1f s" % seconds)
        return 1
    print("PASS every cluster starts within %d cycles of its cl_valid, %.1f s" % (args.wait, seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
