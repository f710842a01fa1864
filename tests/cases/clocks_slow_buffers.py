#!/usr/bin/env python3
import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SLOW = "HB1xp67_ASAP7_75t_R"


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match, pins


def slow_driver(text, wanted, pin):
    """Swaps the cell that drives the given pin of the first instance whose name holds wanted."""
    net = None
    for match, pins in instances(text):
        if wanted in match.group(2) and pin in pins:
            net = pins[pin]
            break
    if net is None:
        sys.exit(f"no instance {wanted} with pin {pin}")
    for match, pins in instances(text):
        if pins.get("Y") == net:
            print(f"{match.group(2)} ({match.group(1)}) drives {net}, now {SLOW}")
            return text[:match.start(1)] + SLOW + text[match.end(1):]
    sys.exit(f"no cell drives {net}")


parser = argparse.ArgumentParser()
parser.add_argument("flat")
parser.add_argument("out")
options = parser.parse_args()
os.makedirs(options.out, exist_ok=True)
for name in os.listdir(options.flat):
    if name.endswith((".spef", ".faults", ".v")):
        target = os.path.join(options.out, name)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(options.flat, name)), target)

# The top's clock buffer in front of u_port_e, and xp_port's leaf buffer of the allocator's leave registers
for name, wanted, pin in (("xp_top.v", "u_port_e", "clk"), ("xp_port.v", "u_input.leave[0]", "CLK")):
    with open(os.path.join(options.flat, name)) as handle:
        text = handle.read()
    os.remove(os.path.join(options.out, name))
    with open(os.path.join(options.out, name), "w") as handle:
        handle.write(slow_driver(text, wanted, pin))
