#!/usr/bin/env python3
"""Puts the changed nets' new wiring from the routed scratch DEF into the patched DEF, and checks the result."""

import argparse
import collections
import os
import sys

from eco_hold_wires import DefError, Design, Shapes, parse_net, read_changed, read_lef


def outside_nets(design):
    return design.lines[:design.nets_at + 1], design.lines[design.nets_end:]


def net_texts(design):
    return {design.lines[first].split()[1]: "".join(design.lines[first:last + 1])
            for first, last in design.net_spans}


class Stack:
    """Routing layers in order, and each via's highest routing layer."""

    def __init__(self, order, lef_vias, design_vias):
        self.level = {name: number for number, name in enumerate(order, 1)}
        self.via_layers = dict(lef_vias)
        for design in design_vias:
            self.via_layers.update({name: [layer for layer in layers if layer in self.level]
                                    for name, layers in design.vias.items()})

    def via_top(self, via):
        layers = self.via_layers.get(via)
        if not layers:
            raise DefError(f"via {via} is in neither the DEF nor the LEF")
        return max(layers, key=self.level.get)


def upper_shapes(net, shapes, stack, top_level):
    """Wire rectangles and vias of a net that reach above the top layer of the ECO."""
    rects, vias = shapes.of_net(net)
    found = [("wire", *rect) for rect in rects if stack.level[rect[0]] > top_level]
    found += [("via", name, x, y) for _, name, x, y, _ in vias if stack.level[stack.via_top(name)] > top_level]
    return found


def lengths(net):
    """Centre-line length of the wiring in database units by layer, and the count of each via."""
    length = collections.Counter()
    vias = collections.Counter()
    for segment in net["segments"]:
        layer = segment["layer"]
        last = None
        for item in segment["items"]:
            if item[0] == "point":
                x = last[0] if item[1][0] == "*" else int(item[1][0])
                y = last[1] if item[1][1] == "*" else int(item[1][1])
                if last is not None:
                    length[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            elif item[0] == "via":
                vias[item[1]] += 1
    return length, vias


def check(args, order, layers, lef_vias, changed, patched, routed, reference, out_path):
    """Every fault of the spliced DEF, read back from its file."""
    faults = []
    result = Design(out_path)
    stack = Stack(order, lef_vias, [patched, routed, result, reference])
    if args.top_layer not in stack.level:
        raise DefError(f"--top-layer {args.top_layer} is not a routing layer of the LEF")
    top_level = stack.level[args.top_layer]

    # Sections other than NETS
    if outside_nets(result) != outside_nets(patched):
        faults.append("the spliced DEF differs from the patched DEF outside NETS")
    if routed.section_text("COMPONENTS") != patched.section_text("COMPONENTS"):
        faults.append("the router changed COMPONENTS in the scratch DEF")
    for word in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        if result.section_text(word) != reference.section_text(word):
            faults.append(f"{word} differs from {reference.path}")

    # Held nets
    result_nets = net_texts(result)
    patched_nets = net_texts(patched)
    routed_nets = net_texts(routed)
    reference_nets = net_texts(reference)
    changed_set = set(changed)
    if set(result_nets) != set(patched_nets):
        faults.append("the spliced DEF does not hold the patched DEF's nets")
    differ = [name for name, text in result_nets.items() if name not in changed_set and patched_nets.get(name) != text]
    if differ:
        faults.append(f"{len(differ)} held nets differ from the patched DEF: {' '.join(differ[:5])}")
    differ = [name for name, text in result_nets.items()
              if name not in changed_set and reference_nets.get(name) != text]
    if differ:
        faults.append(f"{len(differ)} held nets differ from {reference.path}: {' '.join(differ[:5])}")
    gone = [name for name in reference_nets if name not in result_nets]
    if gone:
        print(f"eco_splice: nets of {reference.path} that the ECO removed: {' '.join(gone)}")

    # Upper layers of the nets that lost or changed their wiring
    shapes = Shapes(result, order, layers, lef_vias, ndr_spacing=False)
    for number, (first, _) in enumerate(reference.net_spans):
        name = reference.lines[first].split()[1]
        if name in changed_set or name not in result_nets:
            net = parse_net(reference.net_words(number), reference.path)
            lost = upper_shapes(net, shapes, stack, top_level)
            if lost:
                faults.append(f"net {name} had {len(lost)} shapes above {args.top_layer} in "
                              f"{reference.path}, which the ECO removes: {lost[0]}")

    # Changed nets
    report = []
    for name in changed:
        net = parse_net(result.net_words(result.net_index[name]), out_path)
        before = parse_net(patched.net_words(patched.net_index[name]), patched.path)
        if result_nets[name] != routed_nets[name]:
            faults.append(f"net {name} is not the routed scratch DEF's")
        if sorted(map(tuple, net["connections"])) != sorted(map(tuple, before["connections"])):
            faults.append(f"net {name} connects other pins than in the patched DEF")
        if (net["use"], net["rule"]) != (before["use"], before["rule"]):
            faults.append(f"net {name} changed its USE or NONDEFAULTRULE")
        if len(net["connections"]) > 1 and not net["segments"]:
            faults.append(f"net {name} has {len(net['connections'])} pins and no wiring")
        high = upper_shapes(net, shapes, stack, top_level)
        if high:
            faults.append(f"net {name} has {len(high)} shapes above {args.top_layer}: {high[0]}")
        length, vias = lengths(net)
        report.append((name, len(net["connections"]), length, vias))
    return faults, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="patched DEF, changed nets without wiring")
    parser.add_argument("--routed", required=True, help="routed scratch DEF")
    parser.add_argument("--changed", required=True, help="changed nets, one name a line")
    parser.add_argument("--reference", required=True, help="routed DEF of the frozen release")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then any LEF with vias")
    parser.add_argument("--top-layer", default="M4", help="highest routing layer of the changed wiring")
    parser.add_argument("--out", required=True, help="final DEF")
    args = parser.parse_args()

    # A final DEF from an earlier run must not outlive a refused splice
    temporary = args.out + ".new"
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        order, layers, lef_vias = read_lef(args.lef)
        patched = Design(args.patched)
        routed = Design(args.routed)
        reference = Design(args.reference)
        changed = read_changed(args.changed, patched)
        extra = sorted(set(routed.net_index) - set(changed))
        missing = sorted(set(changed) - set(routed.net_index))
        if extra or missing:
            raise DefError(f"the routed scratch DEF's nets are not the changed nets "
                           f"(extra: {' '.join(extra[:5])}; missing: {' '.join(missing[:5])})")
        wired = [name for name in changed
                 if parse_net(patched.net_words(patched.net_index[name]), patched.path)["segments"]]
        if wired:
            raise DefError(f"changed nets with wiring in the patched DEF: {' '.join(wired[:5])}")

        # Splice
        replace = {patched.net_spans[patched.net_index[name]][0]: name for name in changed}
        with open(temporary, "w") as out:
            index = 0
            while index < len(patched.lines):
                if index in replace:
                    name = replace[index]
                    first, last = routed.net_spans[routed.net_index[name]]
                    out.writelines(routed.lines[first:last + 1])
                    index = patched.net_spans[patched.net_index[name]][1] + 1
                    continue
                out.write(patched.lines[index])
                index += 1

        faults, report = check(args, order, layers, lef_vias, changed, patched, routed, reference, temporary)
    except (DefError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"eco_splice: {error}")

    units = patched.units
    print(f"eco_splice: {len(changed)} changed nets, length in um by layer and vias")
    for name, pins, length, vias in report:
        layers_text = " ".join(f"{layer} {length[layer] / units:.2f}" for layer in order if length[layer])
        vias_text = " ".join(f"{via} {count}" for via, count in sorted(vias.items()))
        print(f"  {name}: {pins} pins, {layers_text or 'no wire'}; {vias_text or 'no via'}")
    if faults:
        for fault in faults:
            print(f"eco_splice: {fault}", file=sys.stderr)
        sys.exit(f"eco_splice: {len(faults)} faults, the spliced DEF is left as {temporary}")
    os.replace(temporary, args.out)
    held = len(patched.net_spans) - len(changed)
    print(f"eco_splice: {held} held nets unchanged against the patched DEF and {args.reference}, "
          f"nothing above {args.top_layer} on changed nets, written {args.out}")


if __name__ == "__main__":
    main()
