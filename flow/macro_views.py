#!/usr/bin/env python3
"""Run-time copies of the SRAM views that the flow reads in place of the kit's."""
import argparse
import pathlib
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def lef_with_antenna(text):
    # The kit's LEFs carry no antenna figures, so check_antennas cannot see
    # long nets into the SRAM inputs. A gate area on every input lets the
    # flow's antenna repair protect them.
    out = []
    pin = None
    added = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        match = re.match(r"PIN\s+(\S+)", stripped)
        if match:
            pin = match.group(1)
        elif pin and stripped.startswith("END " + pin):
            pin = None
        out.append(line)
        if pin and re.match(r"DIRECTION\s+INPUT\s*;", stripped):
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA 0.06 ;\n")
            added += 1
    return "".join(out), added


def liberty_without_pin_limit(text):
    # Address, mask and select pins carry a 0.04 ns max_transition that no
    # driver meets at the slow corner. The SDC sets the limit instead.
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    return pattern.subn("", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    kit = pathlib.Path(args.pdk_root) / "sky130A/libs.ref/sky130_sram_macros"
    args.out.mkdir(parents=True, exist_ok=True)

    for name in MACROS:
        lef, added = lef_with_antenna((kit / "lef" / f"{name}.lef").read_text())
        if added == 0:
            sys.exit(f"{name}.lef: no input pin found")
        (args.out / f"{name}.lef").write_text(lef)

        source = kit / "lib" / f"{name}_TT_1p8V_25C.lib"
        liberty, removed = liberty_without_pin_limit(source.read_text())
        if removed == 0:
            sys.exit(f"{source.name}: no 0.04 ns max_transition found")
        (args.out / source.name).write_text(liberty)
        print(f"{name}: {added} input pins with antenna area, {removed} pin limits removed")


if __name__ == "__main__":
    main()
