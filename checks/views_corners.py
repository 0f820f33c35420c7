import re
import sys

# Each corner's view was written in a session of its own: with several corners loaded,
# the fast view would carry the slow corner's delays. Every clock-to-output delay must
# therefore fall from the slow view through the typical one to the fast one.


def clock_to_output(path):
    """{pin: first cell_rise value of its rising_edge arc, in ns}."""
    delays = {}
    pin = None
    timing_type = None
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)|timing_type\s*:\s*(\w+)|\btiming\s*\(\s*\)|'
                             r'cell_rise\s*\([^)]*\)\s*\{\s*(?:index_\d\s*\([^)]*\)\s*;\s*)*values\s*\(\s*"([-\d.eE+]+)', text):
        if match[1]:
            pin = match[1]
        elif match[2]:
            timing_type = match[2]
        elif match[3] and timing_type == "rising_edge" and pin:
            delays.setdefault(pin, float(match[3]))
        else:
            timing_type = None
    return delays


slow, typical, fast = (clock_to_output(path) for path in sys.argv[1:4])
failures = []
if not slow:
    failures.append(f"no clock-to-output arc in {sys.argv[1]}")
for pin in sorted(slow):
    if pin not in typical or pin not in fast:
        failures.append(f"{pin} has a clock-to-output arc at the slow corner only")
    elif not slow[pin] > typical[pin] > fast[pin]:
        failures.append(f"{pin}: {slow[pin]:.4f}, {typical[pin]:.4f}, {fast[pin]:.4f} ns at slow, typical, fast")
for failure in failures[:10]:
    print(f"views: FAIL corners: {failure}")
if failures:
    sys.exit(1)
ratio = sum(fast[pin] / slow[pin] for pin in slow) / len(slow)
print(f"views: PASS corners: {len(slow)} clock-to-output arcs fall from slow to fast, fast at {ratio:.2f} of slow on average")
