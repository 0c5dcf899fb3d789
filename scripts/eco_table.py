"""Table of a metal-only change, one row per pin that it connects."""

import collections

HEADER = "instance,master,pin,net,function"

Row = collections.namedtuple("Row", "line instance master pin net function")


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    """Rows of the table; a malformed table raises ValueError."""
    rows = []
    header_seen = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\r\n")
            if not line.strip() or line.startswith("#"):
                continue
            if not header_seen:
                if line.strip() != HEADER:
                    raise ValueError(f"{path} line {number}: header '{line}', not '{HEADER}'")
                header_seen = True
                continue
            # the function is free text and may hold commas
            fields = [field.strip() for field in line.split(",", 4)]
            if len(fields) < 4 or not all(fields[:4]):
                raise ValueError(f"{path} line {number} unparsed: {line}")
            fields += [""] * (5 - len(fields))
            rows.append(Row(number, plain(fields[0]), fields[1], fields[2], plain(fields[3]), fields[4]))
    if not header_seen:
        raise ValueError(f"{path} has no header '{HEADER}'")
    seen = {}
    for row in rows:
        key = (row.instance, row.pin)
        if key in seen:
            raise ValueError(f"{path} line {row.line} repeats {row.instance}/{row.pin} of line {seen[key]}")
        seen[key] = row.line
    return rows


def used_spares(rows):
    return {row.instance for row in rows if row.instance.startswith("spare_")}
