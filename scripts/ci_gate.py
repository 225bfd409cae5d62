import re
import sys
from pathlib import Path

out = Path(sys.argv[1])
known_path = Path(sys.argv[2])
targets = sys.argv[3:]

# Each known miss is "target: pattern", the pattern matched against a FAIL line
known = []
for line in known_path.read_text().splitlines():
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    target, pattern = line.split(":", 1)
    known.append((target.strip(), re.compile(pattern.strip())))

passed = failed = 0
unexpected = []
known_seen = []
count_line = re.compile(r"^\s*(\d+) passed, (\d+) failed")
fail_line = re.compile(r"^\s*(FAIL|fail)\b(.*)")

for target in targets:
    log_path = out / f"{target}.log"
    rc_path = out / f"{target}.rc"
    if not log_path.exists() or not rc_path.exists():
        unexpected.append(f"{target}: did not run")
        continue
    rc = int(rc_path.read_text().strip() or "1")
    log = log_path.read_text(errors="replace").splitlines()
    counts = [count_line.match(line) for line in log]
    counts = [match for match in counts if match]
    fails = [line.strip() for line in log if fail_line.match(line)]

    if counts:
        passed += int(counts[-1].group(1))
        failed += int(counts[-1].group(2))
    elif rc == 0:
        passed += 1
    else:
        failed += 1

    for line in fails:
        if any(t == target and pattern.search(line) for t, pattern in known):
            known_seen.append(f"{target}: {line}")
        else:
            unexpected.append(f"{target}: {line}")
    if rc != 0 and not fails:
        unexpected.append(f"{target}: exit {rc} without a FAIL line (see {log_path})")
    if rc == 0 and counts and int(counts[-1].group(2)) > 0 and not fails:
        unexpected.append(f"{target}: failures counted but not named")
    print(f"{'ok  ' if rc == 0 else 'FAIL'} {target}")

for t, pattern in known:
    if t in targets and not any(entry.startswith(f"{t}:") and pattern.search(entry) for entry in known_seen):
        print(f"note: known miss no longer seen: {t}: {pattern.pattern}")

for entry in known_seen:
    print(f"known miss: {entry}")
for entry in unexpected:
    print(f"unexpected: {entry}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if unexpected else 0)
