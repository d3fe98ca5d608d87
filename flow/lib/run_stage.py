#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs is unchanged.

The stamp is a SHA-256 over the command line, the thread count and every input
file, so a touch or a fresh checkout reruns nothing.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path


def digest(command, inputs):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    total.update(os.environ.get("FLOW_THREADS", "").encode())
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"run_stage: input {name} is missing")
        total.update(name.encode())
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    if "--" not in sys.argv:
        sys.exit("run_stage: no command after --")
    split = sys.argv.index("--")
    command = sys.argv[split + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("stage_dir")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    args = parser.parse_args(sys.argv[1:split])
    if not command:
        sys.exit("run_stage: no command after --")

    stage_dir = Path(args.stage_dir)
    stage = stage_dir.name
    stamp = stage_dir / "inputs.sha256"
    wanted = digest(command, args.inputs)
    outputs_exist = all(Path(name).is_file() for name in args.outputs)
    if outputs_exist and stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"{stage}: inputs unchanged, skipped")
        return 0

    stage_dir.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    for name in args.outputs:
        Path(name).unlink(missing_ok=True)

    print(f"{stage}: running {' '.join(command)}", flush=True)
    start = time.monotonic()
    with open(stage_dir / f"{stage}.log", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            log.flush()
        code = process.wait()
    seconds = time.monotonic() - start
    (stage_dir / "runtime.txt").write_text(f"{stage} {seconds:.0f} s\n")

    if code != 0:
        print(f"{stage}: failed with exit code {code} after {seconds:.0f} s, see {stage_dir / (stage + '.log')}")
        return code
    missing = [name for name in args.outputs if not Path(name).is_file()]
    if missing:
        print(f"{stage}: finished without {' '.join(missing)}")
        return 1
    stamp.write_text(wanted + "\n")
    print(f"{stage}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
