#!/usr/bin/env python3
import argparse
import hashlib
import shutil
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("files", nargs="+", help="LEVEL:PATH")
    args = parser.parse_args()

    out = Path(args.out)
    missing = [item.split(":", 1)[1] for item in args.files if not Path(item.split(":", 1)[1]).is_file()]
    if missing:
        for path in missing:
            print(f"handoff: missing {path}", file=sys.stderr)
        sys.exit(1)

    if out.exists():
        shutil.rmtree(out)
    rows = []
    for item in args.files:
        level, path = item.split(":", 1)
        target = out / level / Path(path).name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
        rows.append((f"{level}/{target.name}", target.stat().st_size, digest(target)))

    # MANIFEST
    width = max(len(name) for name, _, _ in rows)
    lines = [f"{name:<{width}}  {size:>12}  {sha}" for name, size, sha in rows]
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"handoff: {len(rows)} files in {out}")


if __name__ == "__main__":
    main()
