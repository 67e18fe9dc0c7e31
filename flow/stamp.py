#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys


def parse(argv):
    if "--" not in argv:
        sys.exit("usage: stamp.py STAMP --in FILE.. [--out FILE..] [--key TEXT..] -- COMMAND..")
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    stamp = head[0]
    groups = {"--in": [], "--out": [], "--key": []}
    current = None
    for word in head[1:]:
        if word in groups:
            current = word
        elif current is None:
            sys.exit(f"stamp.py: unexpected word {word}")
        elif word.startswith("@"):
            groups[current].append(word[1:])
            with open(word[1:]) as listing:
                groups[current].extend(line.strip() for line in listing if line.strip())
        else:
            groups[current].append(word)
    return stamp, groups["--in"], groups["--out"], groups["--key"], command


def digest(inputs, keys, command):
    total = hashlib.sha256()
    for path in sorted(set(inputs)):
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    for key in keys:
        total.update(b"key\0" + key.encode())
    total.update(b"command\0" + " ".join(command).encode())
    return total.hexdigest()


def main():
    stamp, inputs, outputs, keys, command = parse(sys.argv[1:])
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stamp.py: missing input {missing[0]}")
    wanted = digest(inputs, keys, command)
    previous = open(stamp).read().split()[0] if os.path.exists(stamp) else ""
    if previous == wanted and all(os.path.exists(path) for path in outputs):
        print(f"{stamp}: inputs unchanged, stage kept")
        os.utime(stamp)
        return 0
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    for path in outputs:
        if not os.path.exists(path):
            sys.exit(f"stamp.py: {path} was not written")
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
