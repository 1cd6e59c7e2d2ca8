#!/usr/bin/env python3
import re
import sys

SWAPPED = ("phy_rx_data[1610]", "phy_rx_data[1650]")
MOVED = "reg_ack"
RELAYERED = "phy_code[1000]"
STRAYED = ("ctl_slot_ready[6]", "ctl_slot_ready[1]")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_def.py FINAL_DEF BAD_DEF")
    source, target = sys.argv[1:]

    # HEADER, DIE AND PINS
    header = []
    pins = []
    die_bottom = None
    with open(source) as file:
        for line in file:
            if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS")):
                header.append(line)
            elif line.startswith("DIEAREA"):
                header.append(line)
                die_bottom = min(int(value) for value in re.findall(r"-?\d+", line)[1::2])
            elif re.match(r"PINS\s+\d+\s*;", line):
                pins.append(line)
                for line in file:
                    pins.append(line)
                    if line.startswith("END PINS"):
                        break
                break
    if die_bottom is None or not pins or not pins[-1].startswith("END PINS"):
        sys.exit(f"{source}: no DIEAREA or no complete PINS section")
    text = "".join(pins)

    # Two PHY pins trade names, so each takes the other's place and layer.
    for name in SWAPPED:
        if text.count(f"- {name} + NET {name} ") != 1:
            sys.exit(f"{source}: no pin {name}")
    first, second = SWAPPED
    text = text.replace(f"- {first} + NET {first} ", "- SWAPPED + NET SWAPPED ")
    text = text.replace(f"- {second} + NET {second} ", f"- {first} + NET {first} ")
    text = text.replace("- SWAPPED + NET SWAPPED ", f"- {second} + NET {second} ")

    # The register port's acknowledge drops to the bottom edge at the same x.
    statement = pin_statement(source, text, MOVED)
    shape_bottom = min(int(y) for y in re.findall(r"\+ LAYER \S+ \( -?\d+ (-?\d+) \)", statement))
    moved = re.sub(r"\+ (FIXED|PLACED) \( (-?\d+) -?\d+ \)",
                   lambda found: f"+ {found.group(1)} ( {found.group(2)} {die_bottom - shape_bottom} )", statement)
    text = text.replace(statement, moved)

    # One PHY pin keeps its shape on the other layer of the pair.
    statement = pin_statement(source, text, RELAYERED)
    relayered = re.sub(r"LAYER (M3|M5) ", lambda found: "LAYER M5 " if found.group(1) == "M3" else "LAYER M3 ",
                       statement)
    text = text.replace(statement, relayered)

    # A channel's ready pin goes to another channel's column, onto that channel's own ready pin.
    statement = pin_statement(source, text, STRAYED[0])
    target_x = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) ", pin_statement(source, text, STRAYED[1])).group(1)
    strayed = re.sub(r"\+ (FIXED|PLACED) \( -?\d+ ", lambda found: f"+ {found.group(1)} ( {target_x} ", statement)
    text = text.replace(statement, strayed)

    with open(target, "w") as file:
        file.write("".join(header) + text + "END DESIGN\n")
    print(f"{target}: {first} and {second} swapped, {MOVED} on the bottom edge, {RELAYERED} on the other "
          f"layer, {STRAYED[0]} over the column of {STRAYED[1]}")


def pin_statement(source, text, name):
    match = re.search(rf"- {re.escape(name)} \+ NET [^;]*;", text)
    if not match:
        sys.exit(f"{source}: no pin {name}")
    return match.group(0)


if __name__ == "__main__":
    main()
