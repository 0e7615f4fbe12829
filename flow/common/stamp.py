#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def digest(files, settings):
    total = hashlib.sha256()
    lines = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} does not exist")
        content = hashlib.sha256(path.read_bytes()).hexdigest()
        total.update(f"file {name} {content}\n".encode())
        lines.append(f"{content}  {name}")
    for setting in settings:
        total.update(f"setting {setting}\n".encode())
        lines.append(f"setting  {setting}")
    return total.hexdigest(), lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("files", nargs="*", help="input files, hashed by content")
    parser.add_argument("--set", dest="settings", action="append", default=[],
                        metavar="NAME=VALUE", help="a setting of the stage")
    args = parser.parse_args()

    # make compares dates, so the stamp is rewritten only when the hash differs
    total, lines = digest(args.files, args.settings)
    stamp = Path(args.stamp)
    text = f"sha256 {total}\n" + "\n".join(lines) + "\n"
    if stamp.is_file() and stamp.read_text().splitlines()[:1] == [f"sha256 {total}"]:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
