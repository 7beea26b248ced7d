import argparse
import csv
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_arrivals(path):
    """Earliest and latest rising arrival in ps at each clock pin, from a table of the clock arrival script."""
    arrivals = {}
    try:
        with open(path, newline="") as text:
            rows = csv.reader(text, delimiter="\t")
            header = next(rows, None)
            if header != ["pin", "clock", "early_ps", "late_ps"]:
                raise Unreadable(f"{path}: the header is {header}")
            for number, row in enumerate(rows, start=2):
                if len(row) != 4:
                    raise Unreadable(f"{path}: line {number} has {len(row)} fields")
                pin, clock, early, late = row
                try:
                    arrivals[(pin, clock)] = (float(early), float(late))
                except ValueError:
                    raise Unreadable(f"{path}: line {number} has no arrival in ps") from None
    except OSError as error:
        raise Unreadable(str(error)) from None
    if not arrivals:
        raise Unreadable(f"{path}: no clock pin")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="clock arrivals of a revision against its base, corner by corner")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True, action="append", help="corner name, once for each corner")
    parser.add_argument("--base", required=True, help="table of the base, with CORNER where the corner's name goes")
    parser.add_argument("--revision", required=True, help="table of the revision, with CORNER likewise")
    parser.add_argument("--limit", required=True, type=float, help="largest change of an arrival, in ps")
    arguments = parser.parse_args()

    failures = []
    for corner in arguments.corner:
        try:
            base = read_arrivals(Path(arguments.base.replace("CORNER", corner)))
            revision = read_arrivals(Path(arguments.revision.replace("CORNER", corner)))
        except Unreadable as error:
            failures.append(f"{corner}: {error}")
            continue

        missing = sorted(set(base) - set(revision))
        extra = sorted(set(revision) - set(base))
        if missing:
            failures.append(f"{corner}: {len(missing)} clock pins of the base are not in the revision, such as {missing[0][0]}")
        if extra:
            failures.append(f"{corner}: {len(extra)} clock pins are new in the revision, such as {extra[0][0]}")

        worst = (0.0, None, None)
        over = 0
        for key in sorted(set(base) & set(revision)):
            for edge, before, after in zip(("early", "late"), base[key], revision[key]):
                delta = after - before
                if abs(delta) > abs(worst[0]):
                    worst = (delta, key[0], edge)
                if abs(delta) > arguments.limit:
                    over += 1
        delta, pin, edge = worst
        where = f" ({edge} arrival at {pin})" if pin else ""
        print(f"CLOCK COMPARE {arguments.level} {corner}: {len(base.keys() & revision.keys())} clock pins, "
              f"worst change {delta:+.2f} ps{where}, {over} arrivals over {arguments.limit:g} ps")
        if over:
            failures.append(f"{corner}: {over} arrivals move more than {arguments.limit:g} ps, worst {delta:+.2f} ps at {pin}")

    for failure in failures:
        print(f"  fail: {failure}")
    if failures:
        print(f"CLOCK COMPARE FAIL {arguments.level}")
        return 1
    print(f"CLOCK COMPARE PASS {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
