#!/usr/bin/env python3
# Model test runner

import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
SCRIPTS = ["test_actuator.py", "test_capture.py", "test_gram.py", "test_adaptation.py", "test_cases.py"]

passed = 0
failed = 0

# Run each script and add up its closing line
for script in SCRIPTS:
    run = subprocess.run([sys.executable, str(HERE / script)], cwd=HERE, capture_output=True, text=True)
    sys.stdout.write(run.stdout)
    sys.stderr.write(run.stderr)
    summary = re.search(r"^(\d+) passed, (\d+) failed$", run.stdout, re.MULTILINE)
    if summary is None or run.returncode != 0:
        print("FAIL %s (exit %d)" % (script, run.returncode), flush=True)
        failed += 1
    if summary is not None:
        passed += int(summary.group(1))
        failed += int(summary.group(2))

# Check that the bench vectors match the model
generator = HERE.parents[1] / "model" / "make_cases.py"
run = subprocess.run([sys.executable, str(generator), "--check"], capture_output=True, text=True)
sys.stdout.write(run.stdout)
sys.stderr.write(run.stderr)
if run.returncode == 0:
    print("PASS bench vectors match the model", flush=True)
    passed += 1
else:
    print("FAIL bench vectors differ from the model (rerun model/make_cases.py)", flush=True)
    failed += 1

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed or not passed else 0)
