import re
import sys
from collections import Counter


def section(text, name):
    start = re.search(r"^%s \d+ ;$" % name, text, re.M)
    end = re.search(r"^END %s$" % name, text, re.M)
    if not start or not end:
        sys.exit("no %s section" % name)
    return text[start.end():end.start()]


def entries(body):
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


# Each wiring element as a mask shape: a segment or patch on its metal, a via on its cut and both metals.
def masks_of(wiring):
    shapes = Counter()
    for path in re.split(r"\+ ROUTED|\bNEW\b", wiring)[1:]:
        tokens = path.split()
        if not tokens:
            continue
        layer = tokens[0]
        shape = " ".join(tokens)
        shapes[(layer, shape)] += 1
        for via in re.findall(r"\bVIA(\d)(\d)\b", path):
            low, high = via
            shapes[("V%s" % low, shape)] += 1
            shapes[("M%s" % high, shape)] += 1
    return shapes


def split_net(text):
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", text, maxsplit=1)[0]
    pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
    wiring = text[len(head):]
    return pins, wiring


start_text = open(sys.argv[1]).read()
eco_text = open(sys.argv[2]).read()

start_cells = entries(section(start_text, "COMPONENTS"))
eco_cells = entries(section(eco_text, "COMPONENTS"))
added = sorted(set(eco_cells) - set(start_cells))
removed = sorted(set(start_cells) - set(eco_cells))
changed_cells = sorted(name for name in set(start_cells) & set(eco_cells)
                       if " ".join(start_cells[name].split()) != " ".join(eco_cells[name].split()))

start_nets = entries(section(start_text, "NETS"))
eco_nets = entries(section(eco_text, "NETS"))
new_nets = sorted(set(eco_nets) - set(start_nets))
gone_nets = sorted(set(start_nets) - set(eco_nets))
rewired = []
rerouted = []
layers = Counter()
for name in sorted(set(start_nets) & set(eco_nets)):
    start_pins, start_wiring = split_net(start_nets[name])
    eco_pins, eco_wiring = split_net(eco_nets[name])
    if start_pins != eco_pins:
        rewired.append(name)
    if " ".join(start_wiring.split()) != " ".join(eco_wiring.split()):
        rerouted.append(name)
        difference = (masks_of(start_wiring) - masks_of(eco_wiring)) + (masks_of(eco_wiring) - masks_of(start_wiring))
        for layer, _ in difference:
            layers[layer] += 1
for name in new_nets:
    for layer, _ in masks_of(split_net(eco_nets[name])[1]):
        layers[layer] += 1
special_same = " ".join(section(start_text, "SPECIALNETS").split()) == " ".join(section(eco_text, "SPECIALNETS").split())

order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
changed_layers = [layer for layer in order if layers[layer]] + sorted(set(layers) - set(order))
high = [layer for layer in changed_layers if layer not in order[:9]]
print("cells added %d, removed %d, changed %d" % (len(added), len(removed), len(changed_cells)))
for name in added + removed + changed_cells:
    print("  cell %s" % name)
print("nets new %d, gone %d, rewired %d, rerouted %d" % (len(new_nets), len(gone_nets), len(rewired), len(rerouted)))
print("  new: %s" % " ".join(new_nets))
print("  rewired: %s" % " ".join(rewired))
print("  rerouted, pins unchanged: %s" % " ".join(sorted(set(rerouted) - set(rewired))))
print("supply wiring %s" % ("unchanged" if special_same else "CHANGED"))
print("masks changed %d: %s" % (len(changed_layers), " ".join("%s (%d shapes)" % (layer, layers[layer])
                                                           for layer in changed_layers)))
print("M6 and above %s" % ("unchanged" if not high and special_same else "CHANGED: " + " ".join(high)))

