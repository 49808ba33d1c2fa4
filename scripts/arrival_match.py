# ============================================================================
# arrival_match.py
# Mean clock arrival of a build against another's
# ============================================================================

import sys


def read_report(path):
    means = {}
    with open(path) as report:
        lines = report.read().split("\n")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"ARRIVAL MATCH FAIL: unread line in {path}: {line}")
        clock, corner, mean = fields[0], fields[1], float(fields[2])
        means[(clock, corner)] = mean
    return means


build_path, reference_path, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
build = read_report(build_path)
reference = read_report(reference_path)

# Every clock and corner of the reference must be in the build.
failed = 0
print(f"{'Clock':8} {'Corner':6} {'Build ps':>10} {'Reference ps':>13} {'Change ps':>10}")
for key in sorted(reference):
    if key not in build:
        print(f"{key[0]:8} {key[1]:6} {'missing':>10}")
        failed += 1
        continue
    change = build[key] - reference[key]
    mark = "" if abs(change) <= tolerance else "  over"
    failed += bool(mark)
    print(f"{key[0]:8} {key[1]:6} {build[key]:10.1f} {reference[key]:13.1f} {change:+10.1f}{mark}")
if not reference:
    failed += 1
print(f"ARRIVAL MATCH {'FAIL' if failed else 'PASS'}: {failed} of {len(reference)} over {tolerance} ps")
sys.exit(1 if failed else 0)
