#!/usr/bin/env python3
# Constraints with their project bodies in place

import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def inline(path, seen):
    if path in seen:
        sys.exit(f"sdc_inline: FAIL  {path} sources itself")
    if not path.is_file():
        sys.exit(f"sdc_inline: FAIL  missing {path}")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        # Keep absolute sources, such as the port budget helper of this machine, as they are
        if match and not Path(match.group(1)).is_absolute():
            lines.extend(inline(Path(match.group(1)), seen | {path}))
        else:
            lines.append(line)
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sdc_inline.py SDC OUT")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    lines = inline(source, frozenset())
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines) + "\n")
    print(f"sdc_inline: wrote {target} from {source}, {len(lines)} lines")


if __name__ == "__main__":
    main()
