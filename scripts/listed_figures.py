#!/usr/bin/env python3
# Figures of a listed miss, which a layout may not lose ground on
#
# A row of signoff/pending keeps an own check open only at the figures that it lists, or better. The row states them
# in one sentence that begins "Listed at": the idle-power row as "Listed at 0.573 mW.", the pulse-limit row as
# "Listed at shortfalls (SS / TT / FF) of 0.791 / 1.046 / 0.947 ps at the core root, ... ps at the sample root and
# ... ps at the cfg_clk port." Lines that count against the layout begin with WORSE_MARK. A check prints OPEN_MARK
# only when it has run to its end and every miss that it found is listed and within its figure, and the sign-off
# target keeps a failed check open only on that line: a row whose figures cannot be read, a miss that no row
# lists, a crash or a check stopped short all fail.

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DEFAULT_PENDING = ROOT / "signoff" / "pending"
WORSE_MARK = "WORSE THAN LISTED:"
OPEN_MARK = "WITHIN LISTED FIGURES"
CORNERS = ("SS", "TT", "FF")
POINTS = ("core root", "sample root", "cfg_clk port")
NUMBER = r"(\d+\.\d+)"


class ListedError(Exception):
    pass


def read_row(path, name):
    """Reason text of the row, or None where the file has no such row"""
    path = Path(path)
    if not path.is_file():
        raise ListedError(f"{path} not found")
    found = []
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#") and fields[0] == name:
            found.append(fields[1] if len(fields) > 1 else "")
    if len(found) > 1:
        raise ListedError(f"{path} has {len(found)} rows named {name}")
    return found[0] if found else None


def listed_sentence(text, name):
    sentences = re.findall(r"Listed at [^.]*(?:\.\d[^.]*)*\.", text)
    if len(sentences) != 1:
        raise ListedError(f"the row {name} has {len(sentences)} sentences that begin 'Listed at', not one")
    return sentences[0]


def idle_listed(text, name="check-idle-power"):
    """Idle standard-cell power in mW"""
    sentence = listed_sentence(text, name)
    match = re.fullmatch(r"Listed at " + NUMBER + r" mW\.", sentence)
    if not match:
        raise ListedError(f"the row {name} gives no figure in mW that can be read: '{sentence}'")
    return Decimal(match.group(1))


def pulse_listed(text, name="check-pulse-limit"):
    """Shortfall in ps by point and corner"""
    sentence = listed_sentence(text, name)
    if not sentence.startswith("Listed at shortfalls (SS / TT / FF) of "):
        raise ListedError(f"the row {name} does not list shortfalls (SS / TT / FF): '{sentence}'")
    triple = NUMBER + r" / " + NUMBER + r" / " + NUMBER + r" ps at the "
    found = {}
    for match in re.finditer(triple + r"(core root|sample root|cfg_clk port)", sentence):
        point = match.group(4)
        if point in found:
            raise ListedError(f"the row {name} lists the {point} twice")
        found[point] = dict(zip(CORNERS, (Decimal(match.group(index)) for index in (1, 2, 3))))
    missing = [point for point in POINTS if point not in found]
    if missing:
        raise ListedError(f"the row {name} lists no shortfall for the {', '.join(missing)}: '{sentence}'")
    return found


def compare_idle(figure_mw, pending=DEFAULT_PENDING, name="check-idle-power"):
    """Lines that count against the layout, and a note for the log"""
    text = read_row(pending, name)
    if text is None:
        return [], f"no row {name} in {pending}, so a miss is not listed"
    try:
        listed = idle_listed(text, name)
    except ListedError as error:
        return [f"{WORSE_MARK} {error}"], ""
    figure = Decimal(str(figure_mw))
    if figure > listed:
        return [f"{WORSE_MARK} idle standard-cell power is {figure} mW, over the {listed} mW listed in {pending}"], ""
    return [], f"idle standard-cell power {figure} mW is within the {listed} mW listed in {pending}"


def main():
    parser = argparse.ArgumentParser(description="Compare a figure with the one listed for its miss")
    parser.add_argument("--pending", default=str(DEFAULT_PENDING))
    parser.add_argument("--idle-figures", required=True,
                        help="figures file of an idle-power run (FIGURE lines), whose idle_power_mw is compared")
    args = parser.parse_args()
    path = Path(args.idle_figures)
    if not path.is_file():
        print(f"listed: FAIL, {path} not found (run the idle-power check on the layout first)")
        return 2
    values = re.findall(r"^FIGURE idle_power_mw (\d+\.\d+)$", path.read_text(), re.M)
    if len(values) != 1:
        print(f"listed: FAIL, {path} gives {len(values)} idle_power_mw figures, not one")
        return 2
    try:
        worse, note = compare_idle(values[0], args.pending)
    except ListedError as error:
        print(f"listed: FAIL, {error}")
        return 2
    for line in worse:
        print(f"MISS: {line}")
    if note:
        print(f"listed: {note}")
    print(f"listed: {'FAIL' if worse else 'PASS'}")
    return 1 if worse else 0


if __name__ == "__main__":
    sys.exit(main())
