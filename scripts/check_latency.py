import argparse
import re
import sys
from pathlib import Path

WINDOW_BOUND = 14    # core cycles from window issue to the first record, held by the RTL assertion
PORT_BOUND = 24      # core cycles from the key_last beat of a one-beat brick to rec_valid
CASES = ["single_core", "empty", "one_beat_four", "margin_one_beat"]
MODES = range(4)

parser = argparse.ArgumentParser()
parser.add_argument("bench", help="bench folder of a signoff run")
args = parser.parse_args()

failures = []


def result(passed, text):
    print(("PASS  " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)


def finish():
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


# THE LATENCY RUN
log = Path(args.bench, "run.test=latency.log")
command = Path(args.bench, "build.log.cmd")
if not log.is_file() or not command.is_file():
    result(False, f"run test=latency and its build command in {args.bench}")
    finish()
text = log.read_text(errors="replace")
verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.MULTILINE)
result(verdicts[-1:] == ["PASS"] and "FAIL" not in verdicts, f"test=latency ends in BENCH PASS ({log})")

# WINDOW ISSUE
# The assertion stops the run with an error when it fires, so a silent run that compiled the
# top module holds the bound.
compiled = "rtl/rebun_oct.sv" in command.read_text()
fired = re.findall(r"^.*(?:Assertion failed|%Error).*$", text, re.MULTILINE)
result(compiled and not fired, f"window issue to first record within {WINDOW_BOUND} cycles: RTL assertion "
       + ("not compiled" if not compiled else f"fired ({fired[0].strip()})" if fired else "compiled and silent"))

# PORT FIGURES
found = {(m[1], int(m[2])): int(m[3]) for m in
         re.finditer(r"^latency (\w+) mode (\d): (\d+) cycles from key_last to rec_valid$", text, re.MULTILINE)}
for case in CASES:
    for mode in MODES:
        cycles = found.get((case, mode))
        result(cycles is not None and cycles <= PORT_BOUND,
               f"{case} in mode {mode}: {cycles if cycles is not None else 'no line'} cycles from key_last to "
               f"rec_valid, limit {PORT_BOUND}")
figure = re.findall(r"^FIGURE latency_cycles (\d+)$", text, re.MULTILINE)
worst = max(found.values(), default=None)
result(len(figure) == 1 and int(figure[0]) <= PORT_BOUND and int(figure[0]) == worst,
       f"FIGURE latency_cycles {figure[0] if figure else 'missing'}, worst line {worst}, limit {PORT_BOUND}")
finish()
