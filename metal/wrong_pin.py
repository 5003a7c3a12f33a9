import re
import sys

# A bad case for the equivalence step: the ECO's netlist with the first used AO22 spare's input A2 moved to its
# pin B1, a spare wired to the wrong pin.
netlist_path, changes_path, out_path = sys.argv[1:4]
used = [line.split("\t") for line in open(changes_path) if line.strip() and not line.startswith(("#", "instance"))]
ao22 = [row[0] for row in used if row[2].startswith("AO22")]
if not ao22:
    sys.exit("no AO22 spare in %s" % changes_path)
text = open(netlist_path).read()
cell = re.search(r"\bAO22\S*\s+\\?%s\s*\((.*?)\);" % re.escape(ao22[0]), text, re.S)
if not cell:
    sys.exit("no instance %s in %s" % (ao22[0], netlist_path))
pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", cell.group(1)))
body = cell.group(1).replace(".A2(%s)" % pins["A2"], ".A2(%s)" % pins["B1"])
body = body.replace(".B1(%s)" % pins["B1"], ".B1(%s)" % pins["A2"], 1)
if body == cell.group(1):
    sys.exit("%s: A2 and B1 already equal" % ao22[0])
open(out_path, "w").write(text[:cell.start(1)] + body + text[cell.end(1):])
print("%s: A2 %s and B1 %s swapped" % (ao22[0], pins["A2"], pins["B1"]))
