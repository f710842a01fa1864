#!/usr/bin/env python3
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("flat")
parser.add_argument("out")
options = parser.parse_args()
os.makedirs(options.out, exist_ok=True)
for name in os.listdir(options.flat):
    if name.endswith((".spef", ".faults", ".v")) and name != "xp_vport.spef":
        target = os.path.join(options.out, name)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(options.flat, name)), target)

# xp_vport's parasitics without the first net that has a driver and a load
dropped = None
block = []
names = {}
with open(os.path.join(options.flat, "xp_vport.spef")) as source, \
        open(os.path.join(options.out, "xp_vport.spef"), "w") as copy:
    for line in source:
        if dropped is None and (block or line.startswith("*D_NET")):
            block.append(line)
            if line.startswith("*END"):
                if sum(entry.startswith("*I ") for entry in block) >= 2:
                    dropped = block[0].split()[1]
                else:
                    copy.writelines(block)
                block = []
            continue
        if line.startswith("*") and len(line.split()) == 2 and line.split()[0][1:].isdigit():
            index, name = line.split()
            names[index] = name
        copy.write(line)
print(f"dropped net {names.get(dropped, dropped)} from xp_vport.spef")
