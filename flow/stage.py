import argparse
import fnmatch
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, prefixes):
    total = hashlib.sha256()
    for path in inputs:
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    for name in sorted(os.environ):
        if any(fnmatch.fnmatch(name, prefix) for prefix in prefixes):
            total.update(f"{name}={os.environ[name]}\0".encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--vars", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing input {' '.join(missing)}")

    # the checkout is laid anew with new dates, so only content decides a rerun
    os.makedirs(args.dir, exist_ok=True)
    stamp = os.path.join(args.dir, f"{args.name}.sha256")
    wanted = digest(args.inputs, args.vars)
    outputs_present = all(os.path.isfile(path) for path in args.outputs)
    if outputs_present and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.name}: up to date")
                return

    if os.path.exists(stamp):
        os.remove(stamp)
    start = time.monotonic()
    result = subprocess.run(command)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        sys.exit(f"{args.name}: failed after {seconds:.0f} s (exit {result.returncode})")

    with open(os.path.join(args.dir, f"{args.name}.walltime"), "w") as handle:
        handle.write(f"{seconds:.1f}\n")
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
