import sys

tally = {"passed": 0, "failed": 0}


def report(name, ok, detail):
    tally["passed" if ok else "failed"] += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def fail_now(message):
    print(f"FAIL setup: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail_now(f"cannot read {path} ({error.strerror})")
