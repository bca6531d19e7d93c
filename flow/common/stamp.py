#!/usr/bin/env python3
# reruns a stage only when the content of its inputs, its settings or its command change
import argparse
import hashlib
import pathlib
import signal
import subprocess
import sys


def digest(inputs, settings, command):
    total = hashlib.sha256()
    for name in inputs:
        total.update(name.encode() + b"\0")
        with open(name, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                total.update(chunk)
    for item in sorted(settings):
        total.update(item.encode() + b"\0")
    total.update("\0".join(command).encode())
    return total.hexdigest()


def main():
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--set", dest="settings", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--log")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [name for name in args.inputs if not pathlib.Path(name).is_file()]
    if missing:
        sys.exit(f"{args.name}: missing input {' '.join(missing)}")

    stamp = pathlib.Path(args.name + ".stamp")
    current = digest(args.inputs, args.settings, command)
    built = all(pathlib.Path(name).exists() for name in args.outputs)
    if built and stamp.is_file() and stamp.read_text().strip() == current:
        print(f"{stamp.stem}: inputs unchanged")
        return

    stamp.unlink(missing_ok=True)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    log = open(args.log, "w") if args.log else None
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

    # a stopped make must not leave the tool writing the stage's files
    def stop(number, frame):
        process.terminate()
        sys.exit(f"{stamp.stem}: stopped by signal {number}")

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)
    for line in process.stdout:
        sys.stdout.write(line)
        if log:
            log.write(line)
    status = process.wait()
    if log:
        log.close()
    if status != 0:
        sys.exit(f"{stamp.stem}: failed with status {status}")
    stamp.write_text(current + "\n")


if __name__ == "__main__":
    main()
