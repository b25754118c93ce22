#!/usr/bin/env python3
"""Count the nets of a DEF whose wires differ from a start DEF's, and how many of them changed pins."""
import argparse
import sys


def read_nets(path):
    nets = {}
    inside = False
    name = None
    parts = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                parts = [text]
            else:
                parts.append(text)
            if text.endswith(";") and name:
                nets[name] = " ".join(parts)
                name = None
    if not nets:
        sys.exit(f"{sys.argv[0]}: no NETS section in {path}")
    return nets


def split_net(text):
    at = text.find("+ ROUTED")
    return (text[:at], text[at:]) if at >= 0 else (text, "")


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
arguments = parser.parse_args()

start = read_nets(arguments.start)
final = read_nets(arguments.final)
rewired = [name for name in final if name in start and split_net(start[name])[1] != split_net(final[name])[1]]
changed_pins = [name for name in rewired if split_net(start[name])[0] != split_net(final[name])[0]]
print(f"nets rewired {len(rewired)}, of them with changed pins {len(changed_pins)}, "
      f"new {sum(name not in start for name in final)}, gone {sum(name not in final for name in start)}")
