#!/usr/bin/env python3
"""Compare two DEFs of one block before and after an ECO: every net that the
ECO did not touch must keep its routed paths, every special net its wiring,
and every cell its place. Exit status 1 when one does not, or when a DEF
cannot be read."""
import argparse
import collections
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def statements(path, section):
    """Statements of one DEF section, each as a list of tokens."""
    found = False
    current = []
    with open(path) as handle:
        inside = False
        for line in handle:
            tokens = line.split()
            if not inside:
                if tokens and tokens[0] == section and len(tokens) >= 2:
                    inside = True
                    found = True
                continue
            if tokens[:2] == ["END", section]:
                break
            for token in tokens:
                current.append(token)
                if token == ";":
                    yield current
                    current = []
    if not found:
        raise ValueError(f"{path}: no {section} section")


def name_of(statement):
    if len(statement) < 2 or statement[0] != "-":
        raise ValueError(f"unexpected statement {' '.join(statement[:6])}")
    return statement[1].replace("\\", "")


def net_record(statement):
    """Connections, other properties and the multiset of routed paths of one
    regular net."""
    connections = set()
    index = 2
    while index < len(statement) and statement[index] == "(":
        end = statement.index(")", index)
        connections.add(" ".join(statement[index + 1:end]).replace("\\", ""))
        index = end + 1
    paths = collections.Counter()
    properties = collections.Counter()
    wiring = None
    chunk = []

    def close():
        if chunk:
            (paths if wiring else properties)[" ".join(chunk)] += 1

    for token in statement[index:]:
        if token in {"+", ";"}:
            close()
            chunk = []
            wiring = None
        elif token == "NEW" and wiring:
            close()
            chunk = [wiring]
        elif not chunk and token in WIRING:
            wiring = token
            chunk = [token]
        else:
            chunk.append(token)
    return connections, paths, properties


def components(path):
    places = {}
    for statement in statements(path, "COMPONENTS"):
        name = name_of(statement)
        place = None
        for position, token in enumerate(statement):
            if token == "+" and statement[position + 1] in {"PLACED", "FIXED", "COVER"}:
                place = " ".join(statement[position + 1:position + 6])
        places[name] = place
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", required=True, help="nets that the ECO changed, one a line")
    options = parser.parse_args()

    with open(options.touched) as handle:
        touched = {line.strip().replace("\\", "") for line in handle if line.strip()}
    try:
        nets_before = {name_of(s): net_record(s) for s in statements(options.before, "NETS")}
        nets_after = {name_of(s): net_record(s) for s in statements(options.after, "NETS")}
        special_before = {name_of(s): " ".join(s) for s in statements(options.before, "SPECIALNETS")}
        special_after = {name_of(s): " ".join(s) for s in statements(options.after, "SPECIALNETS")}
        cells_before = components(options.before)
        cells_after = components(options.after)
    except (OSError, ValueError) as error:
        print(f"untouched wires: FAIL, {error}")
        return 1

    failures = []
    routed_before = sum(1 for record in nets_before.values() if record[1])
    if routed_before == 0:
        failures.append("the DEF before the ECO has no routed net")
    unknown = sorted(touched - set(nets_after))
    if unknown:
        failures.append(f"{len(unknown)} touched nets are not in the DEF after the ECO, first {unknown[0]}")

    same = 0
    for name, (connections, paths, properties) in nets_before.items():
        if name in touched:
            continue
        if name not in nets_after:
            failures.append(f"net {name} is gone")
            continue
        connections_after, paths_after, properties_after = nets_after[name]
        if connections_after != connections:
            failures.append(f"net {name}: connections differ")
        elif properties_after != properties:
            failures.append(f"net {name}: properties differ")
        elif paths_after != paths:
            lost = sum((paths - paths_after).values())
            gained = sum((paths_after - paths).values())
            failures.append(f"net {name}: {lost} routed paths lost, {gained} gained")
        else:
            same += 1
    added = sorted(set(nets_after) - set(nets_before) - touched)
    if added:
        failures.append(f"{len(added)} nets were added but are not listed as touched, first {added[0]}")

    for name, text in special_before.items():
        if special_after.get(name) != text:
            failures.append(f"special net {name}: wiring differs")

    moved = [name for name, place in cells_before.items() if cells_after.get(name) != place]
    for name in moved[:10]:
        failures.append(f"cell {name}: {cells_before[name]} became {cells_after.get(name)}")
    if len(moved) > 10:
        failures.append(f"{len(moved) - 10} more cells moved or gone")
    new_cells = len(set(cells_after) - set(cells_before))

    untouched = len(nets_before) - len(touched & set(nets_before))
    print(f"untouched wires: {untouched} untouched nets, {same} with the same routed paths "
          f"({routed_before} routed nets before); {len(touched)} nets touched; "
          f"{len(special_before)} special nets; {len(cells_before) - len(moved)} of {len(cells_before)} cells in place, "
          f"{new_cells} new")
    for name in sorted(touched & set(nets_after)):
        before = sum(nets_before[name][1].values()) if name in nets_before else 0
        print(f"  touched {name}: {before} routed paths before, {sum(nets_after[name][1].values())} after")
    if failures:
        for line in failures[:40]:
            print(f"  {line}")
        if len(failures) > 40:
            print(f"  {len(failures) - 40} more")
        print("untouched wires: FAIL")
        return 1
    print("untouched wires: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
