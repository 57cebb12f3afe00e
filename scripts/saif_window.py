import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")

start_path, end_path, window_path = sys.argv[1:4]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Both files come from one simulation binary and one test, so they list the
# same scopes and nets in the same order and differ only in their counts.
nets = 0
length = None
with open(start_path) as start, open(end_path) as end, open(window_path, "w") as window:
    for number, (start_line, end_line) in enumerate(zip(start, end), 1):
        start_net = NET.match(start_line.rstrip("\n"))
        end_net = NET.match(end_line.rstrip("\n"))
        if start_net and end_net:
            if start_net.group(2) != end_net.group(2):
                fail(f"line {number}: net {start_net.group(2)} against {end_net.group(2)}")
            counts = [int(end_net.group(k)) - int(start_net.group(k)) for k in range(3, 9)]
            if min(counts) < 0:
                fail(f"line {number}: {end_net.group(2)} counts fall between the two runs")
            low, high, floating, unknown, bus, toggles = counts
            window.write(f"{end_net.group(1)}({end_net.group(2)} (T0 {low}) (T1 {high}) (TZ {floating})"
                         f" (TX {unknown}) (TB {bus}) (TC {toggles}))\n")
            nets += 1
            continue
        start_duration = DURATION.match(start_line.strip())
        end_duration = DURATION.match(end_line.strip())
        if start_duration and end_duration:
            length = int(end_duration.group(1)) - int(start_duration.group(1))
            if length <= 0:
                fail(f"the end run stops at {end_duration.group(1)}, not after the start run")
            window.write(f"(DURATION {length})\n")
            continue
        if start_line != end_line:
            fail(f"line {number} differs in structure: {start_line.strip()} against {end_line.strip()}")
        window.write(end_line)
    if start.readline() or end.readline():
        fail("the two files have different lengths")

if nets == 0 or length is None:
    fail(f"no nets or no duration in {start_path}")
print(f"window of {length} time units, {nets} nets")
