#!/usr/bin/env python3
import sys
from pathlib import Path


def main():
    name = sys.argv[1]
    lines = []
    passed = True
    for result in sys.argv[2:]:
        path = Path(result)
        if not path.is_file():
            lines.append(f"{path.stem} did not finish")
            passed = False
            continue
        text = path.read_text().strip()
        if not text.startswith("PASS "):
            passed = False
        text = text.split(" ", 1)[1] if " " in text else text
        lines.append(text[len(name) + 2:] if text.startswith(f"{name}: ") else text)
    if not lines:
        lines.append("nothing was run")
        passed = False
    print(f"{'PASS' if passed else 'FAIL'} {name}: " + " | ".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
