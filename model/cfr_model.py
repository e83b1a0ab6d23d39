#!/usr/bin/env python3
"""Cycle-level stream model of PAIMPOL-CFR in port cycles.

The model follows the sample stream through the input stage, delay line,
peak detector, scheduler, weight solver, pulse generators and combine. Given
RTL_TIMING, it takes each decision in the cycle in which the RTL takes it.

Without it, the model takes the decisions of release 1.0 that depend on an
internal latency at both ends of the specification's range, and reports a
decision that differs between the ends as ambiguous: the booking and the
refusal, the rows and outside pulses of a cluster with their horizon test,
whether a cluster replaces the waiting one, and whether a weight arrives
before its pulse starts. The weight that an outside pulse plays is then taken
as the one its entry holds once every earlier cluster has sent its weights,
which the specification guarantees but this mode does not time.
"""

import argparse
import bisect
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cfr_numeric import combine, delta, excess, magnitude, solve, tap  # noqa: E402

FORM_MIN = 40
FORM_MAX = 56
WAIT_MAX = 63
WEIGHT_MIN = 120
WEIGHT_MAX = 220
SOLVE_MIN = 160
SOLVE_MAX = 217
LEAD = 8
TIMEOUT = 160
RECENT_LOAD = 448
QUEUE_DEPTH = 5
IN_FLIGHT_MAX = 512
RANK_DEPTH = 4
MIN_SPACING = 127
CLUSTER_SPAN = 63
SLOT_SPACING = 64
FRAME = 32
TAKE_MAX = 4
READ_AHEAD = 28

# Latencies of the RTL at NUM_GEN = 4, in cycles, for a run at exactly these
# instead of over the ranges above. The two phases tie case cycle 0 to the
# scheduler's antenna alternation and to the solver's frames, and the
# testbench starts such a case in that alignment.
#
RTL_TIMING = {
    "issue": 7,              # close on the port to the first cycle in which its ranking can issue
    "issue_step": 2,         # one issue per antenna every second cycle
    "decide": 36,            # issue to the booking decision
    "load": 1,               # decision to RECENT and LAST loaded
    "counted": 2,            # decision to the entry counted in its generator's queue
    "status_lag": 1,         # generator status and queue view registered in the scheduler
    "test": 41,              # L_TEST, close to the timeliness test of the kept candidates and of LAST
    "rows": 51,              # close to the rows cycle, in which the replacement is decided
    "present": 56,           # close to the cluster at the solver (cl_valid)
    "solve": 191,            # L_SOLVE, cluster start to its last weight port cycle
    "read": 163,             # L_READ, cluster start to the read of outside column 0
    "weight": (191, 190, 189, 188),  # cluster start to each row's weight port
    "take": 1,               # L_TAKE, weight port to the generator's update, at most 4
    "issue_phase": 0,        # antenna 0 issues in even case cycles
    "frame_phase": 0,        # frames start at case cycles 0 mod 32
}

COUNTERS = ["CAND", "DROP", "LATE", "DISCARD", "SAT", "SOLVE", "OVERFLOW",
            "BREACH"]

ADDR_CTRL = 0x000
ADDR_THRESHOLD = 0x004
ADDR_DELAY = 0x008
ADDR_PIVOT_FLOOR = 0x00C
ADDR_PULSE_ADDR = 0x010
ADDR_PULSE_DATA = 0x014
ADDR_COUNT_CLEAR = 0x01C

DELAY_MIN = 16
DELAY_MAX = 1040


def reset_settings():
    """Register values after a clk_dsp reset, with the taps left unknown."""
    return {"enable": 0, "bypass": 0, "threshold": 0x400, "delay": 0x410,
            "pivot_floor": 0x200, "pulse_addr": 0, "taps": [0] * 64}


def apply_write(settings, addr, data):
    """Apply one APB write to the settings; returns (accepted, restart)."""
    if addr == ADDR_CTRL:
        settings["enable"] = data & 1
        settings["bypass"] = (data >> 1) & 1
    elif addr == ADDR_THRESHOLD:
        settings["threshold"] = data & 0xFFF
    elif addr == ADDR_DELAY:
        value = data & 0x7FF
        if settings["enable"] or not DELAY_MIN <= value <= DELAY_MAX:
            return False, False
        settings["delay"] = value
        return True, True
    elif addr == ADDR_PIVOT_FLOOR:
        settings["pivot_floor"] = data & 0xFFFFF
    elif addr == ADDR_PULSE_ADDR:
        settings["pulse_addr"] = data & 0x73F
    elif addr == ADDR_PULSE_DATA:
        if settings["enable"]:
            return False, False
        address = settings["pulse_addr"] & 0x3F
        settings["taps"][address] = data & 0xFFFF
        settings["pulse_addr"] = (settings["pulse_addr"] & ~0x3F) | ((address + 1) & 0x3F)
    elif addr == ADDR_COUNT_CLEAR:
        pass
    else:
        return False, False
    return True, False


def new_detector():
    return {"pending": None, "m_before": 0, "open": False, "t0": 0,
            "ranking": [], "candidates": 0, "dropped": 0}


def new_context():
    return {"queue": [], "last": None, "target": (0, 0), "booked": None,
            "last_entry": None, "decided": None, "prior": (None, (0, 0), None)}


def simulate(setup, stim, num_gen=4, changes=None, margin=2, timing=None):
    """Run the model.

    setup   list of (addr, data) APB writes applied before cycle 0
    stim    list of (valid, ant, i, q), one per port cycle
    changes dict cycle -> list of (addr, data) writes applied in that cycle
    margin  extra cycles added to both ends of every latency range
    timing  exact latencies (RTL_TIMING) in place of the ranges

    Returns a dict with the outputs, the counters and a trace.
    """
    settings = reset_settings()
    for addr, data in setup:
        apply_write(settings, addr, data)
    changes = changes or {}

    counts = [[0] * len(COUNTERS) for _ in range(2)]

    def count(antenna, name):
        counts[antenna][COUNTERS.index(name)] += 1

    trace = {"closes": [], "bookings": [], "clusters": [], "ambiguous": [], "replaced": [],
             "outputs": {}, "inputs": {}, "both_refusals": 0,
             "late": [], "discard": [], "max_queue": 0, "refused": [],
             "outside_mismatch": [], "played": []}

    def ambiguous(time, antenna, text, close_time=None):
        trace["ambiguous"].append({"time": time, "ant": antenna, "close": close_time,
                                   "text": "cycle %d antenna %d: %s" % (time, antenna, text)})

    index = [0, 0]
    serial = [0, 0]
    index_serial = [dict(), dict()]
    last_accept = [None, None]
    in_flight = [collections.deque(), collections.deque()]
    accept_times = [[], []]
    index_time = [dict(), dict()]
    leave = collections.defaultdict(list)
    outputs = []
    events = collections.defaultdict(list)

    detector = [new_detector(), new_detector()]
    contexts = [[new_context() for _ in range(2)] for _ in range(num_gen)]
    last_cluster = [None, None]
    formed = []
    epoch = 0
    if timing is not None and num_gen != len(timing["weight"]):
        raise ValueError("exact timing is given for %d generators" % len(timing["weight"]))
    if timing is not None and not timing["take"] <= TAKE_MAX:
        raise ValueError("L_TAKE %d is above the %d cycles of the horizon" % (timing["take"], TAKE_MAX))
    if timing is not None and timing["read"] < timing["solve"] - READ_AHEAD:
        raise ValueError("L_READ %d is below L_SOLVE - %d" % (timing["read"], READ_AHEAD))
    if timing is not None and timing["read"] + num_gen + 1 >= min(timing["weight"]):
        raise ValueError("the outside weights return after the first weight is sent")
    if timing is not None and max(timing["weight"]) != timing["solve"]:
        raise ValueError("the last weight is not on the port L_SOLVE cycles after the start")
    if timing is not None and not timing["test"] < timing["issue"] + timing["decide"]:
        raise ValueError("the timeliness test comes after the first booking decision")
    waiting = [None, None]
    lane_next = [None, None]
    windows = [[], []]
    formed_last = [None, None]
    holds = [[], []]
    wrapped = [False, False]
    num_out = num_gen - 1
    reads = []

    def clear_datapath():
        for a in range(2):
            detector[a] = new_detector()
            last_cluster[a] = None
            lane_next[a] = None
            windows[a] = []
            formed_last[a] = None
            holds[a] = []
        del formed[:]
        waiting[0] = waiting[1] = None
        for g in range(num_gen):
            for a in range(2):
                contexts[g][a] = new_context()
        events.clear()

    def samples_between(antenna, after, upto):
        """Accepted samples of an antenna with after < t <= upto."""
        times = accept_times[antenna]
        return bisect.bisect_right(times, upto) - bisect.bisect_right(times, after)

    # generator views

    def present(entry, time):
        return entry["removed"] is None or entry["removed"] > time

    def not_started(entry, time):
        return entry["started"] is None or entry["started"] > time

    def view(antenna, time, early):
        rows = []
        for g in range(num_gen):
            context = contexts[g][antenna]
            live = [entry for entry in context["queue"] if present(entry, time)]
            recent = False
            if context["booked"] is not None:
                booked_lo, booked_hi = context["booked"]
                after = booked_hi if early else booked_lo
                recent = samples_between(antenna, after, time) < RECENT_LOAD
            last_entry = context["last_entry"]
            last_open = (last_entry is not None and present(last_entry, time)
                         and not_started(last_entry, time))
            rows.append({"occupancy": len(live), "recent": recent,
                         "last": context["last"], "target": context["target"],
                         "last_open": last_open, "last_entry": last_entry,
                         "entries": [(entry, not not_started(entry, time)) for entry in live]})
        return rows

    def plan(rows, kept, refused):
        """Bookings of one window against a generator view."""
        occupancy = [row["occupancy"] for row in rows]
        recent = [row["recent"] for row in rows]
        last = [row["last"] for row in rows]
        decisions = []
        for position, cand in enumerate(kept):
            if not cand["e_pos"]:
                decisions.append(None)
                continue
            if refused[position]:
                decisions.append("refused")
                continue
            n = cand["idx"]
            qualifying = [g for g in range(num_gen)
                          if occupancy[g] < QUEUE_DEPTH
                          and (not recent[g] or abs(delta(n, last[g])) >= MIN_SPACING)]
            if not qualifying:
                decisions.append(None)
                continue
            latest = [g for g in qualifying if recent[g]]
            if latest:
                chosen = min(latest, key=lambda g: delta(n, last[g]))
            else:
                chosen = qualifying[0]
            decisions.append(chosen)
            occupancy[chosen] += 1
            recent[chosen] = True
            last[chosen] = n
        return tuple(decisions)

    # start samples: refusal and horizon

    def start_l0(antenna, n):
        """Cycle in which the start sample n - 63 reaches L0, None if never accepted."""
        if n < 63 and not wrapped[antenna]:
            return None
        accepted = index_time[antenna].get((n - 63) % 1024)
        if accepted is None:
            return None
        return accepted + settings["delay"] - LEAD

    def timely(antenna, n, horizon):
        """The start sample of n reaches L0 after cycle horizon, cl_valid + H."""
        start = start_l0(antenna, n)
        return start is not None and start > horizon

    def horizon_of(valid_cycle, solve_cycles):
        return valid_cycle + CLUSTER_SPAN + solve_cycles + TAKE_MAX

    # cluster rows and outside pulses

    def take_rows(antenna, new_rows, carried, status, horizon):
        """Rows and outside pulses of a cluster against one generator view.

        new_rows maps a generator to the entry of its new peak, carried lists
        the (generator, entry) rows of a replaced cluster. Returns the rows as
        a dict generator -> (entry, kind, round) and the outside pulses as a
        list of (generator, entry), both in generator order.
        """
        rows = {g: (entry, "new", 0) for g, entry in new_rows.items()}

        def can_join(g, entry):
            row = status[g]
            return (row["recent"] and row["last_open"] and entry is row["last_entry"]
                    and timely(antenna, entry["idx"], horizon))

        for g, entry in carried:
            if g not in rows and can_join(g, entry):
                rows[g] = (entry, "carried", 0)
        joining = 1
        while True:
            indices = [entry["idx"] for entry, _, _ in rows.values()]
            joined = [g for g in range(num_gen) if g not in rows
                      and status[g]["last_entry"] is not None
                      and can_join(g, status[g]["last_entry"])
                      and any(abs(delta(status[g]["last_entry"]["idx"], n)) <= CLUSTER_SPAN
                              for n in indices)]
            if not joined:
                break
            for g in joined:
                rows[g] = (status[g]["last_entry"], "joined", joining)
            joining += 1

        row_entries = [entry for entry, _, _ in rows.values()]
        indices = [entry["idx"] for entry in row_entries]
        outside = []
        for g in range(num_gen):
            for entry, _ in status[g]["entries"]:
                if any(entry is row for row in row_entries):
                    continue
                if any(abs(delta(entry["idx"], n)) <= CLUSTER_SPAN for n in indices):
                    outside.append((g, entry))
        return dict(sorted(rows.items())), outside

    def rows_key(taken):
        rows, outside = taken
        return (tuple((g, id(entry), kind) for g, (entry, kind, _) in rows.items()),
                tuple((g, id(entry)) for g, entry in outside))

    # scheduler at the RTL's latencies

    def counted(entry, time):
        """The entry is in its generator's queue count in cycle time."""
        return entry["counted"] <= time and present(entry, time - 1)

    def live_at(entry, time):
        """The entry is in its generator's live count (room, last open) in cycle time."""
        return entry["counted"] <= time and present(entry, time)

    def recent_at(context, antenna, time):
        """RECENT of a generator is not 0 in cycle time."""
        decided = context["decided"]
        if decided is None or decided + timing["load"] > time:
            return False
        return samples_between(antenna, decided - 1, time - 2) < RECENT_LOAD

    def open_at(context, time):
        """gen_last_open as the scheduler's register holds it in cycle time."""
        status = time - timing["status_lag"]
        live = [entry for entry in context["queue"] if live_at(entry, status)]
        running = (len(live) == 1 and live[0]["started"] is not None
                   and live[0]["started"] < status)
        return bool(live) and not running

    def room_at(context, time):
        """gen_room as the scheduler's register holds it in cycle time."""
        status = time - timing["status_lag"]
        return sum(1 for entry in context["queue"] if live_at(entry, status)) < QUEUE_DEPTH

    def exact_close(antenna, close_time, kept, record):
        """Issue, decision, test, rows and presentation cycles of a closed window."""
        shared = record["shared"]
        first = close_time + timing["issue"] + shared
        if lane_next[antenna] is not None:
            first = max(first, lane_next[antenna])
        if (first + timing["issue_phase"]) % 2 != antenna:
            first += 1
        issues = [first + timing["issue_step"] * k for k in range(len(kept))]
        lane_next[antenna] = issues[-1] + timing["issue_step"]
        window = {"ant": antenna, "close": close_time, "kept": kept, "record": record,
                  "decide": [issue + timing["decide"] for issue in issues],
                  "test": close_time + timing["test"] + shared,
                  "rows": close_time + timing["rows"] + shared,
                  "valid": close_time + timing["present"] + shared,
                  "other": windows[antenna][-1] if windows[antenna] else None,
                  "cand_ok": None, "earlier_ok": [], "last_ok": None,
                  "booked_early": {}, "booked_after": set(), "begun": None,
                  "booked": {}, "targets": {}}
        if window["decide"][-1] >= window["rows"]:
            raise RuntimeError("cycle %d antenna %d: a booking decision at %d comes after the "
                               "rows cycle %d" % (close_time, antenna, window["decide"][-1],
                                                  window["rows"]))
        window["horizon"] = horizon_of(window["valid"], timing["solve"])
        windows[antenna] = windows[antenna][-1:] + [window]
        events[window["test"]].append(("test", window))
        for position, cycle in enumerate(window["decide"]):
            events[cycle].append(("decide", window, position))
        events[window["rows"]].append(("rows", window))

    def test_event(window, time):
        """L_TEST: the kept candidates of both window slots and LAST of every
        generator against the horizon of this window's cl_valid."""
        antenna = window["ant"]
        horizon = window["horizon"]
        window["cand_ok"] = [timely(antenna, cand["idx"], horizon) for cand in window["kept"]]
        other = window["other"]
        if other is not None:
            window["earlier_ok"] = [timely(antenna, cand["idx"], horizon) for cand in other["kept"]]
        last_ok = []
        for g in range(num_gen):
            context = contexts[g][antenna]
            fresh = context["decided"] is not None and time - 2 <= context["decided"] <= time - 1
            last_ok.append(context["last"] is not None and recent_at(context, antenna, time)
                           and (open_at(context, time) or fresh)
                           and timely(antenna, context["last"], horizon))
        window["last_ok"] = last_ok

    def decide_event(window, position, time):
        """Booking decision, refusal or drop of one kept candidate."""
        antenna = window["ant"]
        cand = window["kept"][position]
        record = window["record"]
        if window["begun"] is None:
            window["begun"] = time
        if not cand["e_pos"]:
            count(antenna, "DROP")
            record["dropped"] += 1
            return
        if not window["cand_ok"][position]:
            count(antenna, "LATE")
            trace["refused"].append((time, antenna, cand["idx"], cand["serial"]))
            return
        n = cand["idx"]
        qualify = []
        latest = []
        for g in range(num_gen):
            context = contexts[g][antenna]
            recent = recent_at(context, antenna, time - 1)
            if room_at(context, time - 1) and (
                    not recent or abs(delta(n, context["last"])) >= MIN_SPACING):
                qualify.append(g)
                if recent:
                    latest.append(g)
        if not qualify:
            count(antenna, "DROP")
            record["dropped"] += 1
            return
        if latest:
            chosen = min(latest, key=lambda g: delta(n, contexts[g][antenna]["last"]))
        else:
            chosen = qualify[0]

        context = contexts[chosen][antenna]
        entry = {"idx": n, "weight": (0, 0), "valid": False,
                 "started": None, "removed": None, "running": False,
                 "booked": time, "late": None, "queued": time + timing["counted"],
                 "counted": time + timing["counted"], "history": [],
                 "epoch": epoch, "source": None}
        context["queue"].append(entry)
        live = sum(1 for item in context["queue"] if item["removed"] is None)
        trace["max_queue"] = max(trace["max_queue"], live)
        context["prior"] = (context["last"], context["target"], context["last_entry"])
        context["last"] = n
        context["target"] = (cand["c_re"], cand["c_im"])
        context["last_entry"] = entry
        context["decided"] = time
        window["booked"][chosen] = entry
        window["targets"][id(entry)] = (cand["c_re"], cand["c_im"])
        trace["bookings"].append({"time": window["close"], "ant": antenna, "idx": n,
                                  "gen": chosen, "serial": cand["serial"], "epoch": epoch,
                                  "m": cand["m"], "c": (cand["c_re"], cand["c_im"])})

        # the other window of the antenna, between its test and its rows
        for other in windows[antenna]:
            if other is window or not other["test"] <= time < other["rows"]:
                continue
            if chosen in other["booked_early"] or chosen in other["booked_after"]:
                raise RuntimeError("cycle %d antenna %d: generator %d booked twice around the "
                                   "test of the window closed at %d" % (
                                       time, antenna, chosen, other["close"]))
            if time > other["test"] and other["begun"] is not None and other["begun"] < time:
                other["booked_after"].add(chosen)
            else:
                other["booked_early"][chosen] = position

    def join_round(taken, free, near):
        return taken | {g for g in free if any(near(g, h) for h in taken)}

    def rows_event(window, time):
        """Rows cycle: new peaks, carried rows, the joining rounds, the
        replacement and the outside pulses of the queue view."""
        antenna = window["ant"]
        record = window["record"]
        new = set(window["booked"])
        record["booked"] = len(new)
        if not new:
            return
        row = {}
        ok = {}
        for g in range(num_gen):
            context = contexts[g][antenna]
            if g in window["booked_after"]:
                row[g] = context["prior"]
            else:
                row[g] = (context["last"], context["target"], context["last_entry"])
            if g in window["booked_early"]:
                rank = window["booked_early"][g]
                ok[g] = window["earlier_ok"][rank]
            else:
                ok[g] = window["last_ok"][g]
            if g in new and row[g][2] is not window["booked"][g]:
                raise RuntimeError("cycle %d antenna %d: the row of generator %d is not its "
                                   "new peak" % (time, antenna, g))
        joinable = {g for g in range(num_gen) if g not in new and ok[g] and row[g][0] is not None}

        def near(g, h):
            return (g != h and row[g][0] is not None and row[h][0] is not None
                    and abs(delta(row[g][0], row[h][0])) <= CLUSTER_SPAN)

        previous = formed_last[antenna]
        since = SLOT_SPACING
        if previous is not None:
            since = min(time - previous["rows_cycle"], SLOT_SPACING)
        present_after = timing["present"] - timing["rows"]
        held = waiting[antenna]
        replacing = since < SLOT_SPACING and (held is not None or since <= present_after)

        rounds = [set(new)]
        kinds = {g: ("new", 0) for g in new}
        if replacing:
            carried = previous["rounds"][min(since, len(previous["rounds"]) - 1)]
            for g in sorted(carried & joinable):
                rounds[0].add(g)
                kinds[g] = ("carried", 0)
        for joining in range(1, num_gen):
            rounds.append(join_round(rounds[-1], joinable, near))
            for g in rounds[-1] - rounds[-2]:
                kinds[g] = ("joined", joining)
        final = rounds[-1]

        view = time - timing["status_lag"]
        outside = []
        for g in range(num_gen):
            for entry in contexts[g][antenna]["queue"]:
                if not counted(entry, view):
                    continue
                if g in final and entry["idx"] == row[g][0]:
                    continue
                if any(abs(delta(entry["idx"], row[h][0])) <= CLUSTER_SPAN for h in final):
                    outside.append((g, entry))
        if len(outside) > num_out:
            raise RuntimeError("cycle %d antenna %d: %d outside pulses reach the cluster of %s" % (
                time, antenna, len(outside), [row[g][0] for g in sorted(final)]))

        targets = {id(row[g][2]): row[g][1] for g in final}
        rows = {g: row[g][2] for g in sorted(final)}
        record["rows"] = len(rows)
        cluster = {"ant": antenna, "close": window["close"], "event": None, "held": None,
                   "start": None, "rows": rows, "outside": outside, "targets": targets,
                   "replaced_by": None}
        cluster["trace"] = {"time": window["close"], "ant": antenna, "epoch": epoch,
                            "rows": [(g, rows[g]["idx"], targets[id(rows[g])][0],
                                      targets[id(rows[g])][1], kinds[g][0] == "new")
                                     for g in rows],
                            "kinds": [(g, kinds[g][0], kinds[g][1]) for g in rows],
                            "outside": [(g, entry["idx"]) for g, entry in outside],
                            "read": [], "weights": [], "uncorrected": [], "z": [],
                            "qr_peak": None, "acc_peak": None, "replaced": False,
                            "start": None}
        trace["clusters"].append(cluster["trace"])
        if replacing:
            old = previous["cluster"]
            old["held"] = time
            holds[antenna].append([time, window["valid"]])
            if since < present_after:
                events[old["valid"]] = [record for record in events[old["valid"]]
                                        if not (record[0] == "form" and record[1] is old)]
            replace(old, window["close"])
        formed_last[antenna] = {"rows_cycle": time, "rounds": rounds, "cluster": cluster}
        formed.append(cluster)
        cluster["valid"] = window["valid"]
        events[window["valid"]].append(("form", cluster))

    def hold_at(antenna, time):
        return any(low <= time <= high for low, high in holds[antenna])

    def start_exact(time):
        """Frame start: the cluster that has waited longest among the slots
        not held in the cycle before; a hold that rises now cancels the start."""
        ready = [c for c in waiting if c is not None and c["formed"] < time
                 and not (hold_at(c["ant"], time - 1) and c["formed"] != time - 1)]
        if not ready:
            return
        cluster = min(ready, key=lambda c: (c["formed"], c["ant"]))
        if hold_at(cluster["ant"], time):
            return
        waiting[cluster["ant"]] = None
        cluster["trace"]["start"] = time
        cluster["start"] = time
        events[time + timing["read"] + num_out + 1].append(("read", cluster))

    # waiting slots

    def formation(cluster):
        """Cycle in which a cluster reaches the solver.

        L_FORM is fixed, and any constant serves here because every offset
        of the frames is tried. Antenna 1 is presented a cycle later when
        antenna 0 closed a window in the same cycle.
        """
        shared = cluster["ant"] == 1 and any(
            c["ant"] == 0 and c["time"] == cluster["close"] and c["epoch"] == epoch
            for c in trace["closes"])
        return cluster["close"] + FORM_MAX + (1 if shared else 0)

    def still_waiting(previous, newest):
        """Whether previous is in its slot, not started, when newest is formed.

        The frame boundaries are not tied to the port cycles, so the slots are
        replayed for every offset of the boundaries. One answer per offset.
        A frame start takes the cluster that has waited longest among those
        formed before it, antenna 0 on a tie, and a cluster formed while its
        antenna's slot holds one that has not started replaces it.
        """
        timed = sorted(((formation(c), c["ant"], k, c) for k, c in enumerate(formed + [newest])),
                       key=lambda item: item[:3])
        answers = set()
        for offset in range(FRAME):
            slot = [None, None]
            frame = timed[0][0] - (timed[0][0] - offset) % FRAME
            waiting_at_newest = None
            for when, antenna, _, cluster in timed:
                while frame <= when:
                    ready = [s for s in slot if s is not None and s[0] < frame]
                    if ready:
                        chosen = min(ready, key=lambda s: (s[0], s[1]))
                        slot[chosen[1]] = None
                    frame += FRAME
                if cluster is newest:
                    held = slot[antenna]
                    waiting_at_newest = held is not None and held[2] is previous
                slot[antenna] = (when, antenna, cluster)
            answers.add(waiting_at_newest)
        return answers

    # window close: excess, refusal, booking, rows and outside pulses

    def close_event(antenna, close_time, kept, record, now):
        if not settings["enable"]:
            return
        low = close_time + FORM_MIN - margin
        high = close_time + FORM_MAX + margin
        for g in range(num_gen):
            context = contexts[g][antenna]
            context["queue"] = [entry for entry in context["queue"]
                                if entry["removed"] is None
                                or entry["removed"] > now - 2 * DELAY_MAX]
        for cand in kept:
            e_pos, e, c_re, c_im = excess(cand["i"], cand["q"], cand["t"], num_gen)
            cand.update(e_pos=e_pos, e=e, c_re=c_re, c_im=c_im)

        if timing is not None:
            exact_close(antenna, close_time, kept, record)
            return
        horizons = [horizon_of(close_time + FORM_MIN - margin, SOLVE_MIN),
                    horizon_of(close_time + FORM_MAX + margin + 1, SOLVE_MAX)]
        refused_low = [not timely(antenna, cand["idx"], horizons[0]) for cand in kept]
        refused_high = [not timely(antenna, cand["idx"], horizons[1]) for cand in kept]
        plan_low = plan(view(antenna, low, True), kept, refused_low)
        plan_high = plan(view(antenna, high, False), kept, refused_high)
        if plan_low != plan_high:
            ambiguous(close_time, antenna, "booking or refusal differs between "
                      "formation at +%d and +%d" % (FORM_MIN, FORM_MAX), close_time)
        decisions = plan_high
        decide = [now] * len(kept)

        new_rows = {}
        targets = {}
        for position, (cand, chosen) in enumerate(zip(kept, decisions)):
            if chosen == "refused":
                count(antenna, "LATE")
                trace["refused"].append((decide[position], antenna, cand["idx"], cand["serial"]))
                continue
            if chosen is None:
                count(antenna, "DROP")
                record["dropped"] += 1
                continue
            context = contexts[chosen][antenna]
            entry = {"idx": cand["idx"], "weight": (0, 0), "valid": False,
                     "started": None, "removed": None, "running": False,
                     "booked": now, "late": None, "queued": now, "history": [],
                     "epoch": epoch, "source": None}
            context["queue"].append(entry)
            live = sum(1 for item in context["queue"] if item["removed"] is None)
            trace["max_queue"] = max(trace["max_queue"], live)
            context["last"] = cand["idx"]
            context["target"] = (cand["c_re"], cand["c_im"])
            context["booked"] = (low, high)
            context["last_entry"] = entry
            new_rows[chosen] = entry
            targets[id(entry)] = (cand["c_re"], cand["c_im"])
            trace["bookings"].append({"time": close_time, "ant": antenna,
                                      "idx": cand["idx"], "gen": chosen,
                                      "serial": cand["serial"],
                                      "epoch": epoch, "m": cand["m"],
                                      "c": (cand["c_re"], cand["c_im"])})

            start = start_l0(antenna, cand["idx"])
            if timing is None and start is not None and low <= start <= high:
                ambiguous(close_time, antenna, "pulse of %d starts while it is "
                          "being booked" % cand["idx"], close_time)

        record["booked"] = len(new_rows)
        if not new_rows:
            return

        cluster = {"ant": antenna, "close": close_time, "event": None, "held": None,
                   "start": None, "trace": None}

        # a cluster replaces its antenna's waiting one that has not started
        previous = None
        last = last_cluster[antenna]
        if last is not None and close_time - last["close"] < SLOT_SPACING:
            answers = still_waiting(last, cluster)
            if answers == {True}:
                previous = last
            elif answers != {False}:
                ambiguous(close_time, antenna, "cluster of %d may replace the one of "
                          "%d or follow it" % (close_time, last["close"]), close_time)
        carried = []
        if previous is not None:
            carried = [(g, entry) for g, entry in previous["rows"].items()]
            for entry in previous["rows"].values():
                targets.setdefault(id(entry), previous["targets"][id(entry)])

        taken = [take_rows(antenna, new_rows, carried, view(antenna, time, early), horizon)
                 for time, early, horizon in ((low, True, horizons[0]), (high, False, horizons[1]))]
        if rows_key(taken[0]) != rows_key(taken[1]):
            ambiguous(close_time, antenna, "rows or outside pulses differ between the "
                      "ends of the formation and horizon ranges", close_time)
        rows, outside = taken[1]
        if len(outside) > num_out:
            raise RuntimeError("cycle %d antenna %d: %d outside pulses reach the cluster of %s" % (
                now, antenna, len(outside), [entry["idx"] for entry, _, _ in rows.values()]))
        for g, (entry, kind, _) in rows.items():
            if kind != "new":
                targets[id(entry)] = contexts[g][antenna]["target"]

        record["rows"] = len(rows)
        cluster.update(rows={g: entry for g, (entry, _, _) in rows.items()}, outside=outside,
                       targets=targets)
        cluster["trace"] = {"time": close_time, "ant": antenna, "epoch": epoch,
                            "rows": [(g, entry["idx"], targets[id(entry)][0],
                                      targets[id(entry)][1], kind == "new")
                                     for g, (entry, kind, _) in rows.items()],
                            "kinds": [(g, kind, joining) for g, (_, kind, joining) in rows.items()],
                            "outside": [(g, entry["idx"]) for g, entry in outside],
                            "read": [], "weights": [], "uncorrected": [], "z": [],
                            "qr_peak": None, "acc_peak": None, "replaced": False,
                            "start": None}
        trace["clusters"].append(cluster["trace"])
        if previous is not None:
            replace(previous, close_time)
        last_cluster[antenna] = cluster
        formed.append(cluster)

        arrive_low = close_time + FORM_MIN + WEIGHT_MIN - margin
        arrive_high = close_time + FORM_MAX + WAIT_MAX + WEIGHT_MAX + margin
        cluster["event"] = (arrive_high, ("solve", cluster, arrive_low, arrive_high))
        events[arrive_high].append(cluster["event"][1])

    def form_event(cluster, time):
        """cl_valid: the cluster enters its slot, in place of a held one."""
        if not settings["enable"]:
            return
        held = waiting[cluster["ant"]]
        if held is not None and held["held"] is None and held["start"] is None:
            raise RuntimeError("cycle %d antenna %d: a cluster arrives at a slot that "
                               "holds one not due to be replaced" % (
                                   cluster["close"], cluster["ant"]))
        cluster["formed"] = time
        waiting[cluster["ant"]] = cluster

    def weight_at(entry, time):
        """Weight that a read issued in cycle time returns: the one the entry
        holds in cycle time + 1, that is after the updates of the cycles up to
        time, and 0 when the entry is no longer in its queue then or has no
        valid weight."""
        if not present(entry, time):
            return (0, 0)
        weight = (0, 0)
        for arrive, value in entry["history"]:
            if arrive <= time:
                weight = value
        return weight

    def played(entry):
        return entry["weight"] if entry["started"] is not None else (0, 0)

    def solve_cluster(cluster, read_time, count_events=True):
        """Solve a cluster with the outside weights read in cycle read_time
        (the weights held once earlier clusters have sent theirs when None)."""
        antenna = cluster["ant"]
        active = [g in cluster["rows"] for g in range(num_gen)]
        idx = [cluster["rows"][g]["idx"] if active[g] else 0 for g in range(num_gen)]
        c_re = [cluster["targets"][id(cluster["rows"][g])][0] if active[g] else 0
                for g in range(num_gen)]
        c_im = [cluster["targets"][id(cluster["rows"][g])][1] if active[g] else 0
                for g in range(num_gen)]
        out_idx = [entry["idx"] for _, entry in cluster["outside"]]
        if read_time is None:
            out_weights = [entry["weight"] if entry["valid"] else (0, 0)
                           for _, entry in cluster["outside"]]
        else:
            out_weights = [weight_at(entry, read_time + k)
                           for k, (_, entry) in enumerate(cluster["outside"])]
        out_idx += [None] * (num_out - len(out_idx))
        stats = {}
        weights, qr_peak = solve(active, idx, c_re, c_im, settings["taps"],
                                 settings["pivot_floor"], num_gen, stats, out_idx, out_weights)
        results = []
        for g, (w_re, w_im, event) in zip(sorted(cluster["rows"]), weights):
            if event and count_events:
                count(antenna, "SOLVE")
            results.append((g, cluster["rows"][g], idx[g], w_re, w_im, event))
        record = cluster["trace"]
        record["read"] = [(g, entry["idx"], weight[0], weight[1])
                          for (g, entry), weight in zip(cluster["outside"], out_weights)]
        record["weights"] = [(r[0], r[3], r[4], r[5]) for r in results]
        record["uncorrected"] = [(g,) + tuple(stats["weights"][g]) for g in sorted(cluster["rows"])]
        record["z"] = stats["z"][:len(cluster["outside"])]
        record["qr_peak"] = qr_peak
        record["acc_peak"] = stats["acc_peak"]
        if count_events:
            reads.append((cluster, out_weights))
        return results

    def read_event(cluster):
        if not settings["enable"]:
            return
        results = solve_cluster(cluster, cluster["start"] + timing["read"])
        for result in results:
            arrive = cluster["start"] + timing["weight"][result[0]] + timing["take"]
            events[arrive].append(("weights", cluster["ant"], arrive, arrive, [result],
                                   cluster["close"]))

    def replace(previous, close_time):
        """Drop a cluster that never started: no weights and no SOLVE events.

        Its weights are still worked out for the trace."""
        if previous["event"] is not None:
            arrive_high, record = previous["event"]
            events[arrive_high].remove(record)
            if not events[arrive_high]:
                del events[arrive_high]
        if timing is None and waiting[previous["ant"]] is previous:
            waiting[previous["ant"]] = None
        solve_cluster(previous, None, count_events=False)
        previous["trace"]["replaced"] = True
        trace["replaced"].append({"time": close_time, "ant": previous["ant"],
                                  "previous": previous["close"]})

    def weight_event(antenna, arrive_low, arrive_high, results, close_time):
        if not settings["enable"]:
            return
        for g, entry, n_p, w_re, w_im, event in results:
            if timing is None:
                usable_low = present(entry, arrive_low) and not_started(entry, arrive_low)
                usable_high = present(entry, arrive_high) and not_started(entry, arrive_high)
            else:
                usable_low = usable_high = (
                    present(entry, arrive_high) and not_started(entry, arrive_high)
                    and (entry["late"] is None or entry["late"] > arrive_high))
            if usable_low != usable_high:
                ambiguous(arrive_low, antenna, "weight of %d for generator %d "
                          "may arrive before or after its start" % (n_p, g), close_time)
            if usable_high:
                entry["weight"] = (w_re, w_im)
                entry["valid"] = True
                entry["history"].append((arrive_high, (w_re, w_im)))
                entry["source"] = close_time
            else:
                count(antenna, "DISCARD")
                trace["discard"].append((arrive_high, antenna, g, n_p))

    # generators at L0

    def generator_step(antenna, n, time):
        products_re = []
        products_im = []
        for g in range(num_gen):
            context = contexts[g][antenna]
            live = [entry for entry in context["queue"] if entry["removed"] is None]
            if not live:
                continue
            head = live[0]
            n_p = head["idx"]
            if not head["running"]:
                offset = delta(n, (n_p - 63) % 1024)
                if offset == 0 and head["valid"]:
                    head["running"] = True
                    head["started"] = time
                    trace["played"].append({"time": time, "ant": antenna, "gen": g, "idx": n_p,
                                            "epoch": head["epoch"], "weight": head["weight"],
                                            "source": head["source"]})
                elif 0 <= offset <= 511:
                    # the queue counts a skipped entry for one more cycle
                    head["removed"] = time if timing is None else time + 1
                    head["late"] = time
                    trace["played"].append({"time": time, "ant": antenna, "gen": g, "idx": n_p,
                                            "epoch": head["epoch"], "weight": (0, 0),
                                            "source": None})
                    count(antenna, "LATE")
                    trace["late"].append((time, antenna, g, n_p))
                    if len(live) > 1:
                        follower = live[1]["idx"]
                        if 0 <= delta(n, (follower - 63) % 1024) <= 511:
                            ambiguous(time, antenna, "two queue entries of generator "
                                      "%d pass their start together" % g)
                    continue
                else:
                    continue
            distance = abs(delta(n, n_p))
            products_re.append(head["weight"][0] * tap(settings["taps"], distance))
            products_im.append(head["weight"][1] * tap(settings["taps"], distance))
            if delta(n, n_p) == 63:
                head["removed"] = time + 1
                head["running"] = False
        return products_re, products_im

    # peak detector and windows

    def rank(antenna, cand):
        ranking = detector[antenna]["ranking"]
        position = 0
        while position < len(ranking) and ranking[position]["m"] >= cand["m"]:
            position += 1
        if position >= RANK_DEPTH:
            count(antenna, "DROP")
            detector[antenna]["dropped"] += 1
            return
        ranking.insert(position, cand)
        if len(ranking) > RANK_DEPTH:
            ranking.pop()
            count(antenna, "DROP")
            detector[antenna]["dropped"] += 1

    def test_pending(antenna, m_next, time):
        state = detector[antenna]
        n, value_i, value_q, m, t_in = state["pending"]
        threshold = settings["threshold"]
        if m > threshold * threshold and m > state["m_before"] and m >= m_next:
            count(antenna, "CAND")
            state["candidates"] += 1
            rank(antenna, {"idx": n, "i": value_i, "q": value_q, "m": m,
                           "t": threshold, "time": t_in,
                           "serial": index_serial[antenna][n]})
        state["m_before"] = m

    def close_window(antenna, time, kind):
        state = detector[antenna]
        kept = state["ranking"]
        state["ranking"] = []
        state["open"] = False
        last = state["pending"][0]
        record = {"time": time, "ant": antenna, "kind": kind, "epoch": epoch,
                  "last": last, "last_serial": index_serial[antenna][last],
                  "kept": len(kept), "booked": 0, "rows": 0,
                  "candidates": state["candidates"], "dropped": state["dropped"]}
        state["candidates"] = state["dropped"] = 0
        trace["closes"].append(record)
        if kept and timing is None:
            events[time + FORM_MAX + margin].append(("close", antenna, time, kept, record))
        elif kept:
            # antenna 1's close waits a cycle when both antennas close together
            record["shared"] = int(antenna == 1 and any(
                c["ant"] == 0 and c["time"] == time and c["epoch"] == epoch for c in trace["closes"]))
            close_event(antenna, time, kept, record, time)

    def detect(antenna, n, value_i, value_q, time):
        state = detector[antenna]
        m = magnitude(value_i, value_q)
        if state["pending"] is not None:
            test_pending(antenna, m, time)
            if state["pending"][0] % 32 == 31:
                close_window(antenna, time, "full")
        state["pending"] = (n, wrap16(value_i), wrap16(value_q), m, time)
        if not state["open"]:
            state["open"] = True
            state["t0"] = time

    # main loop

    end = len(stim) + DELAY_MAX + 600
    t = 0
    while t < end or events or leave:
        for addr, data in changes.get(t, []):
            was_enabled = settings["enable"]
            _, restart = apply_write(settings, addr, data)
            if addr == ADDR_COUNT_CLEAR and data & 1:
                counts = [[0] * len(COUNTERS) for _ in range(2)]
            if restart:
                epoch += 1
                index = [0, 0]
                wrapped = [False, False]
                serial = [0, 0]
                index_time = [dict(), dict()]
                index_serial = [dict(), dict()]
                leave.clear()
                in_flight = [collections.deque(), collections.deque()]
                last_accept = [None, None]
            if was_enabled and not settings["enable"]:
                clear_datapath()

        # leaving samples, output port eight cycles later
        for antenna, n, value_i, value_q, t_in, sample_epoch, number in leave.pop(t, []):
            out_i, out_q = value_i, value_q
            if settings["enable"]:
                products_re, products_im = generator_step(antenna, n, t)
                y_i, sat_i = combine(value_i, products_re)
                y_q, sat_q = combine(value_q, products_im)
                if sat_i or sat_q:
                    count(antenna, "SAT")
                if not settings["bypass"]:
                    out_i, out_q = y_i, y_q
            out_cycle = t + LEAD
            outputs.append((out_cycle, antenna, out_i & 0xFFFF, out_q & 0xFFFF))
            trace["outputs"][(sample_epoch, antenna, number)] = (out_cycle, out_i, out_q)

        # tests and rows read the scheduler's registers before the decisions
        # of this cycle, then the frame start, which a hold of this cycle blocks
        records = events.pop(t, [])
        for record in records:
            if record[0] == "close":
                close_event(record[1], record[2], record[3], record[4], t)
        if settings["enable"]:
            for kind in ("test", "rows", "decide"):
                for record in records:
                    if record[0] == kind == "test":
                        test_event(record[1], t)
                    elif record[0] == kind == "rows":
                        rows_event(record[1], t)
                    elif record[0] == kind == "decide":
                        decide_event(record[1], record[2], t)
        if timing is not None and settings["enable"] and (t - timing["frame_phase"]) % FRAME == 0:
            start_exact(t)

        # solver events
        for record in records:
            if record[0] == "form":
                form_event(record[1], t)
            elif record[0] == "read":
                read_event(record[1])
            elif record[0] == "solve":
                cluster = record[1]
                if settings["enable"]:
                    results = solve_cluster(cluster, None)
                    weight_event(cluster["ant"], record[2], record[3], results, cluster["close"])
            elif record[0] == "weights":
                weight_event(record[1], record[2], record[3], record[4], record[5])

        # input port
        if t < len(stim):
            valid, antenna, value_i, value_q = stim[t]
            if valid:
                queue = in_flight[antenna]
                while queue and queue[0] < t:
                    queue.popleft()
                spacing = last_accept[antenna] == t - 1
                overflow = len(queue) >= IN_FLIGHT_MAX
                if spacing and overflow:
                    trace["both_refusals"] += 1
                if spacing:
                    count(antenna, "BREACH")
                elif overflow:
                    count(antenna, "OVERFLOW")
                else:
                    n = index[antenna]
                    index[antenna] = (n + 1) % 1024
                    if n == 1023:
                        wrapped[antenna] = True
                    last_accept[antenna] = t
                    queue.append(t + settings["delay"])
                    accept_times[antenna].append(t)
                    index_time[antenna][n] = t
                    index_serial[antenna][n] = serial[antenna]
                    leave[t + settings["delay"] - LEAD].append(
                        (antenna, n, wrap16(value_i), wrap16(value_q), t, epoch, serial[antenna]))
                    trace["inputs"][(epoch, antenna, serial[antenna])] = (
                        t, wrap16(value_i), wrap16(value_q))
                    serial[antenna] += 1
                    if settings["enable"]:
                        detect(antenna, n, value_i, value_q, t)

        # window timeouts
        for antenna in range(2):
            state = detector[antenna]
            if settings["enable"] and state["open"] and t == state["t0"] + TIMEOUT:
                test_pending(antenna, 0, t)
                close_window(antenna, t, "timeout")
                state["pending"] = None
        t += 1
        if t > end + 4 * DELAY_MAX:
            raise RuntimeError("model did not drain")

    # every outside weight read equals the weight that its pulse played
    for cluster, out_weights in reads:
        for (g, entry), weight in zip(cluster["outside"], out_weights):
            if tuple(weight) != tuple(played(entry)):
                trace["outside_mismatch"].append({
                    "close": cluster["close"], "ant": cluster["ant"], "gen": g,
                    "idx": entry["idx"], "read": tuple(weight), "played": tuple(played(entry))})

    counts = [[min(value, 0xFFFF) for value in row] for row in counts]
    outputs.sort()
    return {"outputs": outputs, "counts": counts, "trace": trace,
            "settings": settings}


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def read_hex(path):
    """Words of a $readmemh file, comment lines skipped."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_case(folder, suffix=""):
    """setup writes and stimulus of a case folder."""
    setup = []
    for word in read_hex(os.path.join(folder, "setup%s.hex" % suffix)):
        if word == 0xFFF00000000:
            break
        setup.append((word >> 32, word & 0xFFFFFFFF))
    stim = []
    for word in read_hex(os.path.join(folder, "stim%s.hex" % suffix)):
        valid = (word >> 33) & 1
        antenna = (word >> 32) & 1
        value_i = (word >> 16) & 0xFFFF
        value_q = word & 0xFFFF
        stim.append((valid, antenna, value_i, value_q))
    return setup, stim


def expect_words(result):
    return [(cycle << 40) | (antenna << 32) | (value_i << 16) | value_q
            for cycle, antenna, value_i, value_q in result["outputs"]]


def count_words(result):
    return [value for row in result["counts"] for value in row]


def summary(result):
    """Per-antenna figures of one run, as text lines."""
    trace = result["trace"]
    lines = []
    for antenna in range(2):
        closes = [c for c in trace["closes"] if c["ant"] == antenna]
        clusters = [c for c in trace["clusters"] if c["ant"] == antenna]
        sizes = collections.Counter(len(c["rows"]) for c in clusters)
        counters = " ".join("%s=%d" % (name, value) for name, value
                            in zip(COUNTERS, result["counts"][antenna]))
        lines.append("antenna %d: samples %d, windows %d (%d timeout), clusters %d %s, "
                     "bookings %d" % (
                         antenna,
                         sum(1 for key in trace["inputs"] if key[1] == antenna),
                         len(closes),
                         sum(1 for c in closes if c["kind"] == "timeout"),
                         len(clusters),
                         dict(sorted(sizes.items())),
                         sum(1 for b in trace["bookings"] if b["ant"] == antenna)))
        lines.append("  " + counters)
        for name, values in density(result, antenna):
            lines.append("  per window: %-10s mean %.2f, peak %d" % (
                name, sum(values) / max(len(values), 1), max(values, default=0)))
    kinds = collections.Counter(kind for c in trace["clusters"] for _, kind, _ in c["kinds"])
    lines.append("rows %s, clusters with outside pulses %d (%d pulses), refused at booking %d, "
                 "replaced clusters %d" % (
                     dict(sorted(kinds.items())), sum(1 for c in trace["clusters"] if c["outside"]),
                     sum(len(c["outside"]) for c in trace["clusters"]), len(trace["refused"]),
                     len(trace["replaced"])))
    lines.append("outside weights read unlike the weight played: %d" % len(trace["outside_mismatch"]))
    lines.append("ambiguous decisions: %d" % len(trace["ambiguous"]))
    return lines


def density(result, antenna):
    """Candidates, clusters, cluster rows, bookings and drops of each window."""
    closes = [c for c in result["trace"]["closes"] if c["ant"] == antenna]
    return [("candidates", [c["candidates"] for c in closes]),
            ("clusters", [1 if c["rows"] else 0 for c in closes]),
            ("rows", [c["rows"] for c in closes]),
            ("bookings", [c["booked"] for c in closes]),
            ("drops", [c["dropped"] for c in closes])]


def main():
    parser = argparse.ArgumentParser(
        description="Run the PAIMPOL-CFR stream model on a case folder "
                    "(setup.hex, stim.hex) and compare its outputs and "
                    "counters with expect.hex and counts.hex. Exits 1 on a "
                    "mismatch or an ambiguous timing decision.")
    parser.add_argument("case", help="case folder, e.g. tests/cases/short")
    parser.add_argument("--segment", default="",
                        help="file suffix of a further segment, e.g. _late")
    parser.add_argument("--num-gen", type=int, default=4,
                        help="number of pulse generators (default 4)")
    parser.add_argument("--exact", action="store_true",
                        help="run at the RTL's latencies (RTL_TIMING) in place of the ranges")
    args = parser.parse_args()

    setup, stim = read_case(args.case, args.segment)
    result = simulate(setup, stim, num_gen=args.num_gen,
                      timing=RTL_TIMING if args.exact else None)
    for line in summary(result):
        print(line)
    for record in result["trace"]["ambiguous"][:20]:
        print("AMBIGUOUS " + record["text"])

    failed = bool(result["trace"]["ambiguous"]) or bool(result["trace"]["outside_mismatch"])
    expect_path = os.path.join(args.case, "expect%s.hex" % args.segment)
    if os.path.exists(expect_path):
        expected = read_hex(expect_path)
        got = expect_words(result)
        if expected != got:
            mismatch = next((k for k, (a, b) in enumerate(zip(expected, got)) if a != b),
                            min(len(expected), len(got)))
            print("expect.hex differs at word %d (%d expected, %d modelled)"
                  % (mismatch, len(expected), len(got)))
            failed = True
        counts_expected = read_hex(os.path.join(args.case, "counts%s.hex" % args.segment))
        if counts_expected != count_words(result):
            print("counts.hex differs: %s against %s" % (counts_expected, count_words(result)))
            failed = True
    else:
        print("no expect.hex in %s, nothing compared" % args.case)
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
