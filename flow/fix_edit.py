import json
import os
import sys

import odb
from openroad import Design, Tech

fix_dir = os.environ["FIX_DIR"]
start_file = os.environ["FIX_START"]
report = open(os.path.join(fix_dir, "reports", "fix_edit.rpt"), "w")


def note(text):
    print(text)
    print(text, file=report)
    report.flush()


tech = Tech()
design = Design(tech)
design.readDb(start_file)
block = design.getBlock()
edits = json.load(open(os.path.join(fix_dir, "fix_edits.json")))


# NAMES
# The netlists escape nothing inside a name, while the database escapes
# the brackets of names that came from escaped identifiers. Bits of vector
# ports keep plain brackets.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(name):
    inst = block.findInst(escaped(name)) or block.findInst(name)
    if inst is None:
        sys.exit(f"instance {name} is not in the database")
    return inst


def find_net(name, create=False):
    net = block.findNet(escaped(name)) or block.findNet(name)
    if net is None and create:
        net = odb.dbNet_create(block, name)
        note(f"new net {name}")
    if net is None:
        sys.exit(f"net {name} is not in the database")
    return net


def find_iterm(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None:
        sys.exit(f"{inst.getName()} has no pin {pin}")
    return iterm


# SPARES
# A used spare leaves its tie net and its dont_touch mark.
for name in edits["spares"]:
    find_inst(name).setDoNotTouch(False)
for name in edits["changed_nets"]:
    net = find_net(name, create=name.startswith("fix_"))
    net.setDoNotTouch(False)

for name, pin, net_name in edits["connections"]:
    iterm = find_iterm(find_inst(name), pin)
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(find_net(net_name))
note(f"spare pins connected: {len(edits['connections'])} on {len(edits['spares'])} spares")

# DIFFERING POINTS
for name, pin, old, new in edits["rewired"]:
    inst = find_inst(name)
    if inst.isDoNotTouch():
        inst.setDoNotTouch(False)
    iterm = find_iterm(inst, pin)
    if iterm.getNet() is None or iterm.getNet().getName() not in (old, escaped(old)):
        sys.exit(f"{name}/{pin} is not on {old}")
    iterm.disconnect()
    iterm.connect(find_net(new))
    note(f"{name}/{pin}: {old} -> {new}")

# The tie nets keep serving the spares that are still free.
for name in edits["changed_nets"]:
    if name.startswith("spare_"):
        find_net(name).setDoNotTouch(True)
with open(os.path.join(fix_dir, "spares_used.txt"), "w") as handle:
    handle.write("".join(f"{name}\n" for name in edits["spares"]))

# CHECKS
for name in edits["changed_nets"]:
    net = find_net(name)
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] + \
              [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(drivers) != 1:
        sys.exit(f"net {name} has {len(drivers)} drivers after the edit")
    if not loads:
        note(f"net {name} has no load after the edit")
odb.write_db(block.getDb(), os.path.join(fix_dir, "8_1_edit.odb"))
note(f"edited database written, {len(edits['changed_nets'])} changed nets")
report.close()
