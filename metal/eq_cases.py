import re
import sys

# Bad cases for the equivalence step, each a copy of the ECO's netlist with one wrong connection:
#   wrong_pin     the used spare flop's data and scan inputs swapped
#   zero_dropped  the release gate that takes the zero term's new input back on its old net, so that SPATIAL no
#                 longer clears factor bits 0 to 3 (the blend ignores them while bit 4 is set, so only
#                 equivalence can see it)
case, netlist_path, changes_path, out_path = sys.argv[1:5]
used = [line.rstrip("\n").split("\t") for line in open(changes_path)
        if line.strip() and not line.startswith(("#", "instance"))]
text = open(netlist_path).read()


def cell(name):
    found = re.search(r"\n\s*(\S+)\s+\\?%s\s*\((.*?)\);" % re.escape(name), text, re.S)
    if not found:
        sys.exit("no instance %s in %s" % (name, netlist_path))
    return found


def write(found, body):
    if body == found.group(2):
        sys.exit("%s: the case changes nothing" % case)
    open(out_path, "w").write(text[:found.start(2)] + body + text[found.end(2):])


if case == "wrong_pin":
    flops = [row[0] for row in used if row[2].startswith("SDFH")]
    if not flops:
        sys.exit("no spare flop in %s" % changes_path)
    found = cell(flops[0])
    pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", found.group(2)))
    body = found.group(2).replace(".D(%s)" % pins["D"], ".D(@)").replace(".SI(%s)" % pins["SI"], ".SI(%s)" % pins["D"])
    write(found, body.replace(".D(@)", ".D(%s)" % pins["SI"]))
    print("%s: D %s and SI %s swapped" % (flops[0], pins["D"], pins["SI"]))
elif case == "zero_dropped":
    rows = {row[0]: dict(pin.split("=", 1) for pin in row[4].split()) for row in used}
    zero = [row[0] for row in used if row[3].startswith("zero term OR SPATIAL") and "inverted" in row[3]]
    if len(zero) != 1:
        sys.exit("no single zero-term NOR in %s" % changes_path)
    old_net = rows[zero[0]]["A"]
    new_net = [pins["Y"] for name, pins in rows.items() if pins.get("A") == rows[zero[0]]["Y"]][0]
    loads = [match for match in re.finditer(r"\n\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, re.S)
             if "(%s)" % new_net in match.group(3) and not match.group(2).lstrip("\\").startswith("spare_")]
    if len(loads) != 1:
        sys.exit("%s has %d release loads, not one" % (new_net, len(loads)))
    found = cell(loads[0].group(2).lstrip("\\"))
    write(found, found.group(2).replace("(%s)" % new_net, "(%s)" % old_net))
    print("%s: %s back on %s" % (loads[0].group(2), new_net, old_net))
else:
    sys.exit("unknown case %s" % case)
