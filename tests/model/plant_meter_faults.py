# Meter faults planted one at a time
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

FAULTS = [
    ('truncation toward zero', 'model/ulc/meter.py',
     "self.state[path] += (target - self.state[path]) >> shift",
     "self.state[path] += int((target - self.state[path]) / (1 << shift))"),
    ('no load on first', 'model/ulc/meter.py', "if self.empty:", "if False:"),
    ('clear before snapshot', 'model/ulc/meter.py',
     "        copied = None\n        if snapshot:",
     "        if clear:\n            self.state = [0] * PATHS\n        copied = None\n        if snapshot:"),
    ('overload count wraps', 'model/ulc/meter.py',
     "min(count + o, COUNT_MAX)", "(count + o) & COUNT_MAX"),
    ('symbol count not saturated', 'model/ulc/meter.py',
     "min(self.symbol_count + 1, COUNT_MAX)", "self.symbol_count + 1"),
    ('threshold > instead of >=', 'model/ulc/meter.py',
     "np.abs(samples) >= int(threshold)", "np.abs(samples) > int(threshold)"),
    ('energy of I only', 'model/ulc/meter.py',
     "(samples ** 2).sum(axis=(-2, -1))", "(samples[..., 0] ** 2).sum(axis=-1)"),
    ('lost symbol counted', 'model/ulc/meter.py',
     "            self.symbol_count = min(self.symbol_count + 1, COUNT_MAX)\n",
     "            pass\n        self.symbol_count = min(self.symbol_count + 1, COUNT_MAX)\n"),
    ('snapshot keeps counts', 'model/ulc/meter.py',
     "            self.overload_counts = [0] * PATHS\n            self.symbol_count = 0\n", ""),
    ('reset keeps the filter loaded', 'model/ulc/meter.py',
     "        self.state = [0] * PATHS\n        self.empty = True\n        self.overload_counts",
     "        self.state = [0] * PATHS\n        self.empty = False\n        self.overload_counts"),
    ('chain takes the other side\'s lost bit', 'model/ulc/chain.py',
     "measured = not (tag.lost_l, tag.lost_r)[side]", "measured = not (tag.lost_r, tag.lost_l)[side]"),
    ('chain meters after the path gain', 'model/ulc/chain.py',
     "        measure_slot(record, symbols, meters, config)\n",
     "        measure_slot(record, np.clip(z, -32768, 32767), meters, config)\n"),
]



def run_tests():
    run = subprocess.run([sys.executable, '-m', 'pytest', '-q', '-p', 'no:cacheprovider',
                          'tests/model/test_meter.py'], capture_output=True, text=True, cwd=ROOT)
    lines = run.stdout.strip().splitlines()
    failed = [line.split('::')[1].split(' ')[0] for line in lines if line.startswith('FAILED')]
    return run.returncode, (lines or ['no output'])[-1].strip('= '), failed


# Require a clean pass before planting anything
code, last, failed = run_tests()
print(f'plant: no fault: {last}', flush=True)
if code != 0:
    sys.exit('plant: the meter tests fail without a planted fault')

misses = 0
for name, path, old, new in FAULTS:
    file = ROOT / path
    original = file.read_text()
    if original.count(old) != 1:
        sys.exit(f'plant: {name}: pattern not found once in {path}')

    # Put the file back even when the run is interrupted
    file.write_text(original.replace(old, new))
    try:
        code, last, failed = run_tests()
    finally:
        file.write_text(original)

    # Count only failed tests as a catch, never a crash or a collection error
    caught = code == 1 and bool(failed)
    misses += not caught
    print(f'plant: {name}: {"caught" if caught else "MISSED"} ({last}) {", ".join(failed)}', flush=True)
print(f'plant: {len(FAULTS) - misses} caught, {misses} missed')
sys.exit(1 if misses else 0)
