#!/usr/bin/env python3
"""Largest number of outside pulses that reach one cluster.

The cluster rule of release 1.1 is taken on one antenna with plain integer
indices. The newest window covers w .. w+31, and w = 0 is used because the
rule depends only on differences of indices and on the free horizon h. Each
generator books pulses at least 127 apart, at most one of them in the block
0 .. 31 and every other one before it. A pulse P is timely when P - 63 > h.

A pulse in the block is either a new peak of the window, which is timely
because a candidate that is not timely is refused at booking, or a peak of
an earlier window that closed in the same block after a timeout, which was
timely against that window's horizon h' <= h. At least one new peak exists.
When the earlier window's cluster is replaced, its rows, taken with h' from
its own peaks and the LAST of each generator before the new bookings, are
carried over where they are still LAST and timely. The rows start as the new
peaks and the carried rows, and a generator without a row joins with its
last booked pulse LAST[g] when that pulse is timely and within 63 of a row,
until no generator joins. An outside pulse is a booked pulse that is not a
row and lies within 63 of a row. A timely LAST is always open: its pulse has
not started, and its countdown is still running, because a peak booked 448
samples earlier starts its pulse before any horizon at the legal rates.

The question is put to z3 as an SMT problem over linear integer arithmetic.
For each NUM_GEN the count is raised until the solver answers UNSAT, so the
figure printed is a maximum over every configuration, not a sample. The SAT
answer one below it is printed as a witness and checked again by a direct
evaluation of the rule. The same is done for the outside pulses of
generators with a row and for those of generators without one. An answer
other than SAT or UNSAT stops the script with exit code 2.

Only indices from -63 NUM_GEN to 31 need to be modelled. Every row is
reached from a peak in the block through rows of distinct generators, each
within 63 of the one before, so every row is at -63 (NUM_GEN - 1) or later. An outside pulse is
therefore at -63 NUM_GEN or later, and a pulse before that is neither a row
nor an outside pulse. Dropping such pulses changes no LAST[g] that could
join, so the rows and the count stay the same. With the spacing of 127 a
generator then holds at most (31 + 63 NUM_GEN) // 127 + 1 pulses, which is
the number of slots modelled. A second model, one spacing wider, must show
that no outside pulse lies before -63 NUM_GEN and that no generator holds
more pulses from there on, and the model itself must reach -63 NUM_GEN.
NUM_GEN - 1 rounds of joining reach the fixed point, because a round that
changes anything adds a row, and a further query must show that one more
round adds none.

The script solves NUM_GEN = 3 and 4, the values that release 1.1 supports,
and exits with 1 unless their maxima are 2 and 3 (NUM_OUT). Larger values
are solved only when asked for. A query that the solver cannot decide, or a
run longer than the time limit, exits with 2.
"""

import argparse
import sys
import time

try:
    import z3
except ImportError:
    print("check_outside: z3 is not installed (pip package z3-solver)")
    sys.exit(2)

WINDOW = 32
REACH = 63
SPACING = 127


BOUNDS = {3: 2, 4: 3}
DEADLINE = [None]


class Undecided(Exception):
    pass


def remaining(timeout):
    """Solver time limit in milliseconds: the query limit or what is left of the run."""
    left = DEADLINE[0] - time.monotonic()
    if left <= 0:
        raise Undecided("the run's time limit is over")
    return int(1000 * min(timeout, left))


def lowest(gens):
    return -REACH * gens


def closure(seeds, lasts, horizon):
    """Rows from the seed rows, joining timely LAST pulses within reach."""
    rows = dict(seeds)
    changed = True
    while changed:
        changed = False
        for g, last in enumerate(lasts):
            if g in rows or last is None:
                continue
            if last - REACH > horizon and any(abs(last - r) <= REACH for r in rows.values()):
                rows[g] = last
                changed = True
    return rows


def evaluate(pulses, horizon, new, replaced, earlier):
    """Rows and outside pulses of one configuration, straight from the rule.

    new[g] says that the block pulse of generator g is a new peak, replaced
    that the earlier window's cluster is replaced, and earlier is its
    horizon h'.
    """
    lasts = [max(p) if p else None for p in pulses]
    seeds = {g: lasts[g] for g in range(len(pulses)) if new[g]}
    if replaced:
        before = []
        for g, p in enumerate(pulses):
            kept = sorted(p)[:-1] if new[g] else sorted(p)
            before.append(max(kept) if kept else None)
        first = {g: before[g] for g, p in enumerate(pulses)
                 if not new[g] and p and max(p) >= 0}
        for g, x in closure(first, before, earlier).items():
            if not new[g] and x == lasts[g] and x - REACH > horizon:
                seeds[g] = x
    rows = closure(seeds, lasts, horizon)
    outside = [(g, x) for g, p in enumerate(pulses) for x in p
               if rows.get(g) != x and any(abs(x - r) <= REACH for r in rows.values())]
    return rows, outside


def valid(pulses, horizon, new, earlier):
    if earlier > horizon:
        return False
    for g, p in enumerate(pulses):
        s = sorted(p)
        if any(b - a < SPACING for a, b in zip(s, s[1:])):
            return False
        if any(x >= WINDOW for x in s) or sum(x >= 0 for x in s) > 1:
            return False
        block = [x for x in s if x >= 0]
        if new[g] and not (block and block[0] - REACH > horizon):
            return False
        if not new[g] and block and not block[0] - REACH > earlier:
            return False
    return any(new)


class Model:
    def __init__(self, gens, timeout, margin=0):
        self.gens = gens
        low = lowest(gens) - margin
        k = (WINDOW - 1 - low) // SPACING + 1
        self.slots = k
        ctx = z3.Context()
        self.solver = z3.Solver(ctx=ctx)
        self.timeout = timeout
        s = self.solver

        # pulses, slot 0 is the last booking
        self.present = [[z3.Bool(f"p_{g}_{j}", ctx) for j in range(k)] for g in range(gens)]
        self.index = [[z3.Int(f"x_{g}_{j}", ctx) for j in range(k)] for g in range(gens)]
        self.horizon = z3.Int("h", ctx)
        for g in range(gens):
            for j in range(k):
                s.add(self.index[g][j] >= low, self.index[g][j] <= WINDOW - 1)
                if j > 0:
                    s.add(z3.Implies(self.present[g][j], self.present[g][j - 1]))
                    s.add(z3.Implies(self.present[g][j],
                                     self.index[g][j - 1] - self.index[g][j] >= SPACING))
                    s.add(self.index[g][j] <= -1)

        # new peaks, timely, and peaks of an earlier window in the block
        self.earlier = z3.Int("h_earlier", ctx)
        self.replaced = z3.Bool("replaced", ctx)
        self.new = [z3.Bool(f"new_{g}", ctx) for g in range(gens)]
        s.add(self.earlier <= self.horizon)
        block = [z3.And(self.present[g][0], self.index[g][0] >= 0) for g in range(gens)]
        for g in range(gens):
            s.add(z3.Implies(self.new[g], z3.And(block[g],
                                                 self.index[g][0] - REACH > self.horizon)))
            s.add(z3.Implies(z3.And(block[g], z3.Not(self.new[g])),
                             self.index[g][0] - REACH > self.earlier))
        s.add(z3.Or(self.new))

        def near(x, rows, index):
            return z3.Or([z3.And(rows[g], x - index[g] <= REACH, index[g] - x <= REACH)
                          for g in range(gens)])

        def join(rows, present, index, horizon):
            return [z3.Or(rows[g], z3.And(present[g], index[g] - REACH > horizon,
                                          near(index[g], rows, index)))
                    for g in range(gens)]

        # rows of the replaced cluster, from LAST before the new bookings
        present_before = [z3.If(self.new[g], self.present[g][1] if k > 1 else z3.BoolVal(False, ctx),
                                self.present[g][0]) for g in range(gens)]
        index_before = [z3.If(self.new[g], self.index[g][1] if k > 1 else self.index[g][0],
                              self.index[g][0]) for g in range(gens)]
        before = [z3.And(block[g], z3.Not(self.new[g])) for g in range(gens)]
        for _ in range(gens - 1):
            before = join(before, present_before, index_before, self.earlier)
        self.unsettled_before = z3.Or([a != b for a, b in zip(
            before, join(before, present_before, index_before, self.earlier))])
        carried = [z3.And(self.replaced, before[g], z3.Not(self.new[g]),
                          self.index[g][0] - REACH > self.horizon) for g in range(gens)]

        lasts = [self.index[g][0] for g in range(gens)]
        rows = [z3.Or(self.new[g], carried[g]) for g in range(gens)]
        for _ in range(gens - 1):
            rows = join(rows, [self.present[g][0] for g in range(gens)], lasts, self.horizon)
        self.rows = rows
        self.unsettled = z3.Or([a != b for a, b in
                                zip(rows, join(rows, [self.present[g][0] for g in range(gens)],
                                               lasts, self.horizon))])
        self.near = lambda x: near(x, rows, lasts)

        # outside pulses by type
        with_row = []
        without_row = []
        at_end = []
        beyond = []
        for g in range(gens):
            for j in range(k):
                out = z3.And(self.present[g][j], self.near(self.index[g][j]))
                at_end.append(z3.And(out, self.index[g][j] == lowest(gens)))
                beyond.append(z3.And(out, self.index[g][j] < lowest(gens)))
                if j == 0:
                    out = z3.And(out, z3.Not(rows[g]))
                    without_row.append(z3.If(out, 1, 0))
                else:
                    with_row.append(z3.If(z3.And(out, rows[g]), 1, 0))
                    without_row.append(z3.If(z3.And(out, z3.Not(rows[g])), 1, 0))
        self.at_end = z3.Or(at_end)
        self.beyond = z3.Or(beyond)
        self.in_range = [z3.Sum([z3.If(z3.And(self.present[g][j],
                                              self.index[g][j] >= lowest(gens)), 1, 0)
                                 for j in range(k)]) for g in range(gens)]
        self.counts = {"all": z3.Sum(with_row + without_row),
                       "row": z3.Sum(with_row),
                       "no row": z3.Sum(without_row)}

    def possible(self, name, term):
        self.solver.set("timeout", remaining(self.timeout))
        answer = self.solver.check(term)
        if answer == z3.unknown:
            raise Undecided(f"NUM_GEN = {self.gens}, {name}: {self.solver.reason_unknown()}")
        return answer == z3.sat

    def query(self, kind, at_least):
        """Witness with count >= at_least, or None when there is none."""
        self.solver.push()
        self.solver.set("timeout", remaining(self.timeout))
        self.solver.add(self.counts[kind] >= at_least)
        answer = self.solver.check()
        witness = None
        if answer == z3.sat:
            m = self.solver.model()
            pulses = [sorted(m.eval(self.index[g][j], model_completion=True).as_long()
                             for j in range(len(self.index[g]))
                             if z3.is_true(m.eval(self.present[g][j], model_completion=True)))
                      for g in range(self.gens)]
            rows = {g for g in range(self.gens)
                    if z3.is_true(m.eval(self.rows[g], model_completion=True))}
            count = m.eval(self.counts[kind], model_completion=True).as_long()
            new = [z3.is_true(m.eval(self.new[g], model_completion=True)) for g in range(self.gens)]
            replaced = z3.is_true(m.eval(self.replaced, model_completion=True))
            earlier = m.eval(self.earlier, model_completion=True).as_long()
            witness = (pulses, m.eval(self.horizon, model_completion=True).as_long(), rows, count,
                       new, replaced, earlier)
        self.solver.pop()
        if answer == z3.unknown:
            raise Undecided(f"NUM_GEN = {self.gens}, {kind} >= {at_least}: "
                            f"{self.solver.reason_unknown()}")
        return witness

    def maximum(self, kind):
        """Largest count of the given kind, with a witness that reaches it."""
        best, witness = 0, None
        while True:
            found = self.query(kind, best + 1)
            if found is None:
                return best, witness
            pulses, horizon, solver_rows, count, new, replaced, earlier = found
            rows, outside = evaluate(pulses, horizon, new, replaced, earlier)
            got = {"all": len(outside),
                   "row": sum(g in rows for g, _ in outside),
                   "no row": sum(g not in rows for g, _ in outside)}[kind]

            # the solver's witness must agree with the rule evaluated directly
            if (not valid(pulses, horizon, new, earlier) or set(rows) != solver_rows
                    or got != count):
                raise AssertionError(f"NUM_GEN = {self.gens}: witness {pulses}, h = {horizon}, "
                                     f"new {new}, replaced {replaced}, h' = {earlier} gives rows "
                                     f"{sorted(rows)} and {got} {kind}, solver has rows "
                                     f"{sorted(solver_rows)} and {count}")
            best, witness = got, (pulses, horizon, new, replaced, earlier)


def show(pulses, horizon, new, replaced, earlier):
    rows, outside = evaluate(pulses, horizon, new, replaced, earlier)
    print(f"    window 0 .. 31, horizon h = {horizon} (timely when index > {horizon + REACH})"
          + (f", replaced cluster with h' = {earlier}" if replaced else ""))
    for g, p in enumerate(pulses):
        row = rows.get(g)
        out = [x for owner, x in outside if owner == g]
        kind = " (new)" if new[g] else ""
        print(f"    generator {g}: pulses {p}{kind}, row {row if row is not None else '-'}, "
              f"outside {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gens", type=int, nargs="+", default=[3, 4], choices=[3, 4, 5, 6],
                        help="NUM_GEN values to solve (default 3 and 4, those of release 1.1; "
                             "5 and 6 take longer and have no bound to check)")
    parser.add_argument("--bound", type=int, nargs=2, action="append", metavar=("NUM_GEN", "NUM_OUT"),
                        help="expected maximum for one NUM_GEN in place of the specification's "
                             "(3: 2, 4: 3)")
    parser.add_argument("--timeout", type=float, default=100,
                        help="solver time limit per query in seconds (default 100)")
    parser.add_argument("--time-limit", type=float, default=120,
                        help="time limit of the whole run in seconds (default 120)")
    args = parser.parse_args()
    bounds = dict(BOUNDS)
    for gens, bound in args.bound or []:
        bounds[gens] = bound
    DEADLINE[0] = time.monotonic() + args.time_limit

    z3.set_param("parallel.enable", False)
    z3.set_param("smt.random_seed", 0)

    gens_list = sorted(set(args.gens))
    result = {}
    try:
        for gens in gens_list:
            start = time.monotonic()

            # modelled range and rounds
            model = Model(gens, args.timeout)
            wide = Model(gens, args.timeout, margin=SPACING)
            crowded = z3.Or([count > model.slots for count in wide.in_range])
            full = [count == model.slots for count in model.in_range]
            if (wide.possible("range", wide.beyond) or wide.possible("slots", crowded)
                    or not model.possible("range", model.at_end)
                    or not all(model.possible("slots", term) for term in full)):
                print(f"ERROR NUM_GEN = {gens}: the modelled range is not {lowest(gens)} .. 31 "
                      f"with {model.slots} slots for each generator")
                return 1
            if (model.possible("rounds", model.unsettled)
                    or model.possible("rounds", model.unsettled_before)):
                print(f"ERROR NUM_GEN = {gens}: rows still change after {gens - 1} rounds")
                return 1

            best, witness = model.maximum("all")
            row, _ = model.maximum("row")
            no_row, _ = model.maximum("no row")
            seconds = time.monotonic() - start
            result[gens] = best
            print(f"NUM_GEN = {gens}: at most {best} outside pulses "
                  f"({best + 1} is UNSAT, {best} is SAT), "
                  f"at most {row} of generators with a row and {no_row} of "
                  f"generators without one, {seconds:.1f} s")
            if witness:
                show(*witness)
    except Undecided as error:
        print(f"UNDECIDED {error}")
        return 2
    except AssertionError as error:
        print(f"ERROR {error}")
        return 1

    failed = False
    for gens in gens_list:
        if gens not in bounds:
            print(f"NUM_GEN = {gens}: {result[gens]} outside pulses, no bound to check")
        elif result[gens] != bounds[gens]:
            print(f"FAIL NUM_GEN = {gens} gives {result[gens]} outside pulses, "
                  f"NUM_OUT is {bounds[gens]}")
            failed = True
        else:
            print(f"PASS NUM_GEN = {gens} gives {result[gens]} outside pulses, NUM_OUT {bounds[gens]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
