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
    """Connections and the multiset of routed paths of one regular net."""
    connections = set()
    paths = collections.Counter()
    index = 2
    while index < len(statement) and statement[index] == "(":
        end = statement.index(")", index)
        connections.add(" ".join(statement[index + 1:end]).replace("\\", ""))
        index = end + 1
    wiring = None
    path = []
    for position in range(index, len(statement)):
        token = statement[position]
        following = statement[position + 1] if position + 1 < len(statement) else ""
        if token == "+" and following in WIRING:
            if path:
                paths[" ".join(path)] += 1
            wiring, path = following, []
        elif token == "+" or token == ";":
            if path:
                paths[" ".join(path)] += 1
            wiring, path = None, []
        elif wiring is not None and token == "NEW":
            if path:
                paths[" ".join(path)] += 1
            path = [wiring]
        elif wiring is not None:
            if not path:
                path = [wiring]
            if token != wiring or len(path) > 1:
                path.append(token)
    return connections, paths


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
    routed_before = sum(1 for _, paths in nets_before.values() if paths)
    if routed_before == 0:
        failures.append("the DEF before the ECO has no routed net")
    unknown = sorted(touched - set(nets_after))
    if unknown:
        failures.append(f"{len(unknown)} touched nets are not in the DEF after the ECO, first {unknown[0]}")

    same = 0
    for name, (connections, paths) in nets_before.items():
        if name in touched:
            continue
        if name not in nets_after:
            failures.append(f"net {name} is gone")
            continue
        connections_after, paths_after = nets_after[name]
        if connections_after != connections:
            failures.append(f"net {name}: connections differ")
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
          f"{len(special_before)} special nets; {len(cells_before)} cells kept in place, {new_cells} new")
    for name in sorted(touched & set(nets_after)):
        print(f"  touched {name}: {sum(nets_before.get(name, (set(), collections.Counter()))[1].values())} "
              f"routed paths before, {sum(nets_after[name][1].values())} after")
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
