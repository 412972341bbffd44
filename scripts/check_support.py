# ============================================================================
# check_support.py  Verdict lines and database access for the checks
# ============================================================================

import sys
from pathlib import Path

failures = []
lines = []
pending = set()


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Verdict lines
# ----------------------------------------------------------------------------

def say(line):
    print(line)
    lines.append(line)


def fail(message, key=None):
    if key in pending:
        say(f"OPEN {message} (listed as {key} in signoff/pending)")
        return
    failures.append(message)
    say(f"FAIL {message}")


def passed(message):
    say(f"ok   {message}")


def read_pending(path):
    if not Path(path).is_file():
        raise CannotRun(f"cannot read {path}")
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])


# An input that cannot be read ends the run with its message and status 1,
# any other error with status 2.
def run(main, failure="the check could not run", prefix=""):
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except CannotRun as error:
        sys.exit(f"{prefix}{error}")
    except Exception as error:
        print(f"FAIL {failure}: {error!r}")
        sys.exit(2)


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

def load_block(path):
    # Imported here so that the checks run by plain python3 can share the module
    import odb

    if not Path(path).is_file():
        raise CannotRun(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    return database.getChip().getBlock()


def is_supply(item):
    return item.getSigType() in ("POWER", "GROUND")


def pin_boxes(term):
    return [box for pin in term.getBPins() for box in pin.getBoxes()]


# Vertices in database units, without a closing repeat of the first
def polygon_points(polygon):
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points
