"""Check that two abstracts of the tile describe the same macro.

The top may be placed and routed against the abstract of the tile after its clock tree, and
take the routed tile's views from its ECO stage on. That holds only where both abstracts give
the same outline, class, symmetry, pins with their directions, uses and shapes, and the same
obstructions. Usage: same_abstract.py ROUTED_AGAINST.lef NEW.lef MACRO
Prints one line per difference and exits 1 on any, and on a file without the macro.
"""
import re
import sys


def macro_body(path, name):
    """The lines of one MACRO block as tuples of words, comments, blank lines and ';' dropped.

    OpenROAD and the kit write one statement a line, which is what this reads."""
    statements, inside = [], False
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if not inside:
                inside = words[:2] == ["MACRO", name]
                continue
            if words[:2] == ["END", name]:
                return statements
            statements.append(tuple(words))
    return None


def normalise(statement):
    """Numbers compared to the nanometre, since writers differ in trailing digits."""
    out = []
    for word in statement:
        if re.fullmatch(r"-?\d+(\.\d+)?", word):
            out.append(str(round(float(word) * 1000)))
        else:
            out.append(word)
    return tuple(out)


def sections(statements):
    """Split a macro into its header, each pin's statements, and the obstructions."""
    parts, key, layer = {}, "header", ""
    for statement in statements:
        if statement[0] == "LAYER":
            layer = statement[1]
            continue
        if statement[0] in ("RECT", "POLYGON", "VIA"):
            statement = (layer,) + statement
        if statement[0] == "PIN":
            key = "pin " + statement[1]
            parts[key] = []
            continue
        if statement[0] == "OBS":
            key = "obstructions"
            parts[key] = []
            continue
        if statement[0] == "END" and key.startswith("pin ") and statement[1:] == (key[4:],):
            key = "header"
            continue
        parts.setdefault(key, []).append(normalise(statement))
    return {k: sorted(v) for k, v in parts.items()}


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[-2])
        return 2
    old_path, new_path, name = sys.argv[1:]
    bodies = [macro_body(old_path, name), macro_body(new_path, name)]
    for path, body in zip((old_path, new_path), bodies):
        if body is None:
            print(f"same abstract: no complete MACRO {name} in {path}")
            return 1
    old, new = sections(bodies[0]), sections(bodies[1])
    differences = 0
    for key in sorted(set(old) | set(new)):
        if key not in old or key not in new:
            print(f"same abstract: {key} only in {old_path if key in old else new_path}")
            differences += 1
        elif old[key] != new[key]:
            gone = sorted(set(old[key]) - set(new[key]))
            added = sorted(set(new[key]) - set(old[key]))
            first_gone = " ".join(gone[0]) if gone else "nothing"
            first_added = " ".join(added[0]) if added else "nothing"
            print(f"same abstract: {key} differs, {first_gone!r} replaced by {first_added!r}")
            differences += 1
    pins = sum(1 for key in old if key.startswith("pin "))
    if differences:
        print(f"same abstract: FAIL, {differences} of {len(set(old) | set(new))} sections differ")
        return 1
    print(f"same abstract: PASS, outline, {pins} pins and obstructions of {name} agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
