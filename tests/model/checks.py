# Check counting for the model tests

import os
import pathlib
import sys

# Pin the linear-algebra library to one thread
for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

MODEL = pathlib.Path(__file__).resolve().parents[2] / "model"
sys.path.insert(0, str(MODEL))


class Checks:
    def __init__(self, title):
        self.title = title
        self.passed = 0
        self.failed = 0
        print("== %s" % title, flush=True)

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print("PASS %s %s" % (name, detail), flush=True)
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail), flush=True)
        return condition

    def raises(self, name, error, text, function, *args, **kwargs):
        try:
            function(*args, **kwargs)
        except error as caught:
            return self.check(name, text in str(caught), "(%s)" % caught)
        return self.check(name, False, "(no %s raised)" % error.__name__)

    def finish(self):
        print("%d passed, %d failed" % (self.passed, self.failed), flush=True)
        sys.exit(1 if self.failed or not self.passed else 0)
