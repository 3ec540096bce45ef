import argparse
import json
import math
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--stage", action="append", required=True, metavar="NAME=TSV",
                    help="endpoint slacks of one stage, from stage_slacks.tcl")
parser.add_argument("--signoff", required=True, help="endpoint slacks at sign-off, from stage_slacks.tcl")
parser.add_argument("--signoff-report", help="signoff's report.json, whose worst setup slack must agree")
parser.add_argument("--signoff-figure", default="setup_slack_func_SS_ns")
parser.add_argument("--agree-ps", type=float, default=1.0)
parser.add_argument("--count", type=int, default=1000)
parser.add_argument("--share-pct", type=float, default=95.0)
parser.add_argument("--margins", help="margins in force (setup(margin,STAGE) in Tcl); without it the new ones are judged")
parser.add_argument("--write", help="write the measured margins here")
parser.add_argument("--floor", help="margins that the measured run was repaired with, which the written ones never go below")
parser.add_argument("--generator", default="make margins")
parser.add_argument("--run", default="")
parser.add_argument("--pool", action="append", default=[], metavar="RUN=DIR",
                    help="drift folder of an earlier run (STAGE.tsv and signoff.tsv), pooled with this one for --write")
parser.add_argument("--guard", choices=["spread", "worst"], default="spread",
                    help="pooled margins: the percentile raised by the runs' spread, or the worst run's own percentile")
parser.add_argument("--candidates", nargs="*", type=float, default=[],
                    help="margins in ps whose share of endpoints inside is listed for every stage")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_slacks(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "endpoint\tslack_ps":
        fail(f"{path} is not an endpoint slack table")
    slacks = {}
    for line in lines[1:]:
        endpoint, slack = line.split("\t")
        slacks[endpoint.replace("\\", "")] = float(slack)
    if not slacks:
        fail(f"{path} has no endpoint")
    return slacks


# Nearest rank, so that at least that fraction lies at or below the value.
def rank(values, fraction):
    return values[max(0, math.ceil(fraction * len(values)) - 1)]


# WORST SIGN-OFF ENDPOINTS
signoff = read_slacks(args.signoff)
if len(signoff) < args.count:
    fail(f"sign-off has {len(signoff)} endpoints, fewer than {args.count}")
worst = sorted(signoff, key=lambda endpoint: signoff[endpoint])[:args.count]
lines = [f"{args.count} worst sign-off setup endpoints of core_clk, slack {signoff[worst[0]]:.1f} to "
         f"{signoff[worst[-1]]:.1f} ps"]

if args.signoff_report:
    figures = json.loads(Path(args.signoff_report).read_text()).get("figures", {})
    if args.signoff_figure not in figures:
        fail(f"{args.signoff_report} has no figure {args.signoff_figure}")
    reported = 1e3 * float(figures[args.signoff_figure])
    lines.append(f"signoff reports {args.signoff_figure} = {reported:.1f} ps, recomputed {signoff[worst[0]]:.1f} ps")
    if abs(reported - signoff[worst[0]]) > args.agree_ps:
        print("\n".join(lines))
        fail(f"the recomputed worst slack is more than {args.agree_ps:g} ps from signoff's")

# MARGINS IN FORCE
in_force = {}
if args.margins:
    for name, value in re.findall(r"set\s+setup\(margin,(\w+)\)\s+(-?[\d.]+)", Path(args.margins).read_text()):
        in_force[name] = float(value)

# DRIFT PER STAGE
# Drift is the stage's slack less sign-off's, so a stage that reads optimistic
# drifts positive and needs that much margin.
measured = {}
drifts = {}
results = []
unset = []
candidates = {}
for entry in args.stage:
    name, path = entry.split("=", 1)
    slacks = read_slacks(path)
    absent = [endpoint for endpoint in worst if endpoint not in slacks]
    if absent:
        fail(f"{len(absent)} of the worst endpoints have no slack at {name}, first {absent[0]}")
    drift = sorted(slacks[endpoint] - signoff[endpoint] for endpoint in worst)
    drifts[name] = drift
    percentile = rank(drift, args.share_pct / 100)
    # A stage that reads pessimistic gets no negative margin, so that its repair
    # never leaves a path that the stage itself shows failing.
    measured[name] = max(0, math.ceil(percentile))
    if args.margins:
        margin = in_force.get(name, 0.0)
        if name not in in_force:
            unset.append(name)
    else:
        margin = measured[name]
    share = 100 * sum(value <= margin for value in drift) / len(drift)
    results.append((name, drift[0], rank(drift, 0.5), percentile, drift[-1], measured[name], margin, share))
    candidates[name] = [100 * sum(value <= candidate for value in drift) / len(drift) for candidate in args.candidates]

lines.append(f"margins judged: {args.margins or 'the measured ones'}")
if unset:
    lines.append(f"{args.margins} sets no margin for {' '.join(unset)}, which the flow then takes as 0")
lines.append("")
lines.append(f"{'stage':<8} {'min':>8} {'median':>8} {'95th':>8} {'max':>8} {'measured':>9} {'judged':>7} {'inside':>7}")
lines.append(f"{'':<8} {'ps':>8} {'ps':>8} {'ps':>8} {'ps':>8} {'margin':>9} {'margin':>7} {'%':>7}")
misses = []
for name, low, median, percentile, high, new, margin, share in results:
    lines.append(f"{name:<8} {low:8.1f} {median:8.1f} {percentile:8.1f} {high:8.1f} {new:9d} {margin:7g} {share:7.1f}")
    if share < args.share_pct:
        misses.append(f"{name} {share:.1f}%")

if args.candidates:
    lines.append("")
    lines.append("endpoints inside a candidate margin (%)")
    lines.append(f"{'stage':<8} " + " ".join(f"{candidate:>6g}" for candidate in args.candidates) + "  ps")
    for name, shares in candidates.items():
        lines.append(f"{name:<8} " + " ".join(f"{share:6.1f}" for share in shares))

# POOLED RUNS
# The margins are written from this run and the pooled ones together. The shares
# of each run inside the pooled 95th percentile differ from run to run, and the
# largest such spread over the stages is added to the percentile as a guard, so
# that a run as far from the pool as these were still keeps its share inside.
# Where one run's tail lies beyond the other's, that guard reaches the pooled
# maximum, and the worst run's own percentile serves instead (--guard worst).
pooled = {}
if args.pool:
    if not args.write:
        fail("--pool only serves --write")
    runs = [(args.run or "this run", {name: drift for name, drift in drifts.items()})]
    for entry in args.pool:
        run, folder = entry.split("=", 1)
        other = read_slacks(Path(folder) / "signoff.tsv")
        if len(other) < args.count:
            fail(f"{run} has {len(other)} sign-off endpoints, fewer than {args.count}")
        other_worst = sorted(other, key=lambda endpoint: other[endpoint])[:args.count]
        other_drifts = {}
        for name in drifts:
            slacks = read_slacks(Path(folder) / f"{name}.tsv")
            absent = [endpoint for endpoint in other_worst if endpoint not in slacks]
            if absent:
                fail(f"{len(absent)} of {run}'s worst endpoints have no slack at {name}, first {absent[0]}")
            other_drifts[name] = sorted(slacks[endpoint] - other[endpoint] for endpoint in other_worst)
        runs.append((run, other_drifts))
    spread = 0.0
    shares = {}
    for name in drifts:
        together = sorted(value for _, run_drifts in runs for value in run_drifts[name])
        at = math.ceil(rank(together, args.share_pct / 100))
        shares[name] = [100 * sum(value <= at for value in run_drifts[name]) / args.count for _, run_drifts in runs]
        spread = max(spread, max(shares[name]) - min(shares[name]))
    guarded = min(100.0, args.share_pct + spread)
    lines.append("")
    lines.append(f"pooled runs: {', '.join(run for run, _ in runs)}")
    lines.append(f"{'stage':<8} " + " ".join(f"{run:>12}" for run, _ in runs) + f" {'pooled':>8} {'spread':>7} {'guarded':>8}")
    lines.append(f"{'':<8} " + " ".join(f"{'95th ps':>12}" for _ in runs) + f" {'95th ps':>8} {'%':>7} {'ps':>8}")
    for name in drifts:
        together = sorted(value for _, run_drifts in runs for value in run_drifts[name])
        if args.guard == "worst":
            pooled[name] = max(0, math.ceil(max(rank(run_drifts[name], args.share_pct / 100) for _, run_drifts in runs)))
        else:
            pooled[name] = max(0, math.ceil(rank(together, guarded / 100)))
        lines.append(f"{name:<8} " + " ".join(f"{rank(run_drifts[name], args.share_pct / 100):12.1f}" for _, run_drifts in runs) +
                     f" {rank(together, args.share_pct / 100):8.1f} {max(shares[name]) - min(shares[name]):7.1f} {pooled[name]:8d}")
    if args.guard == "worst":
        lines.append(f"guard: each margin is the largest of the runs' own {args.share_pct:g}th percentiles "
                     f"(the spread of {spread:.1f} points would give the pooled {guarded:.1f}th)")
    else:
        lines.append(f"guard: the largest spread of the runs' shares inside the pooled {args.share_pct:g}th percentile, "
                     f"{spread:.1f} points, so the margins are the pooled {guarded:.1f}th percentile")
    measured = pooled

# MARGINS FILE
# A margin below the one that the run was repaired with is not written, because the
# drift was measured with that repair and a smaller margin changes it.
if args.write:
    floor = {}
    if args.floor and not Path(args.floor).exists():
        fail(f"no margins file {args.floor} to keep as the floor")
    if args.floor:
        for name, value in re.findall(r"set\s+setup\(margin,(\w+)\)\s+(-?[\d.]+)", Path(args.floor).read_text()):
            floor[name] = math.ceil(float(value))
    if pooled and args.guard == "worst":
        text = [f"# Generated by {args.generator} (scripts/slack_drift.py) from runs {', '.join(run for run, _ in runs)}.",
                f"# Setup margin of each stage in ps, the largest of the runs' own {args.share_pct:g}th percentiles of its",
                f"# slack drift to sign-off over each run's {args.count} worst sign-off endpoints, rounded up."]
    elif pooled:
        text = [f"# Generated by {args.generator} (scripts/slack_drift.py) from runs {', '.join(run for run, _ in runs)}.",
                f"# Setup margin of each stage in ps, the {guarded:.1f}th percentile of its slack drift to sign-off",
                f"# over each run's {args.count} worst sign-off endpoints together, rounded up. The percentile is",
                f"# {args.share_pct:g} plus the largest spread of the runs' shares inside the pooled {args.share_pct:g}th."]
    else:
        text = [f"# Generated by {args.generator} (scripts/slack_drift.py) from run {args.run}.",
                f"# Setup margin of each stage in ps, the {args.share_pct:g}th percentile of its slack drift to sign-off",
                f"# over the {args.count} worst sign-off endpoints, rounded up."]
    if floor:
        text.append(f"# A stage keeps the margin that the run was repaired with where that is larger ({args.floor}).")
    written = {name: max(measured[name], floor.get(name, 0)) for name in measured}
    text += [f"set setup(margin,{name}) {written[name]}" +
             (f" ;# measured {measured[name]}" if written[name] != measured[name] else "") for name in measured]
    Path(args.write).write_text("\n".join(text) + "\n")
    lines.append("")
    lines.append(f"measured margins written to {args.write}")

if misses:
    lines.append(f"FAIL  fewer than {args.share_pct:g}% of endpoints inside the margin: {', '.join(misses)}")
else:
    lines.append(f"PASS  every stage has at least {args.share_pct:g}% of endpoints inside its margin")
Path(args.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if misses else 0)
