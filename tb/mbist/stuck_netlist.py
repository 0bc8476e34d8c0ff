#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stuck_netlist.py  Netlist copies with one stuck-bit macro
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

# Macro index as in the BIST fail bits, with the macro's cell and instance
MACROS = {
    0: ("fakeregfile_128x64", r"window\[0\]\.u_sram\.g_macro\.u_macro"),
    1: ("fakeregfile_128x64", r"window\[1\]\.u_sram\.g_macro\.u_macro"),
    2: ("fakeregfile_32x46",  r"u_packet_sram\.g_macro\.u_macro"),
    3: ("fakeregfile_32x46",  r"u_byte_sram\.g_macro\.u_macro"),
}

PIPE_MODULE = "kurtatsch_pipe"
SUFFIX      = "_stuck"


def replace_once(pattern, replacement, text, what):
    result, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"stuck_netlist: {what} matched {count} times, expected once")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, type=pathlib.Path)
    parser.add_argument("--pipe", required=True, type=pathlib.Path)
    parser.add_argument("--models", required=True, type=pathlib.Path)
    parser.add_argument("--stuck-pipe", required=True, type=int)
    parser.add_argument("--stuck-macro", required=True, type=int, choices=sorted(MACROS))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    cell, instance = MACROS[args.stuck_macro]
    stuck_cell     = cell + SUFFIX
    stuck_pipe     = PIPE_MODULE + SUFFIX
    args.out.mkdir(parents=True, exist_ok=True)

    # Stuck model under its own name
    model = (args.models / f"{cell}.sv").read_text()
    model = replace_once(rf"^module\s+{cell}\b", f"module {stuck_cell}", model, f"module {cell}")
    (args.out / f"{stuck_cell}.sv").write_text(model)

    # Partition copy whose chosen macro is the stuck model
    pipe = args.pipe.read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", pipe, flags=re.MULTILINE)
    if modules != [PIPE_MODULE]:
        sys.exit(f"stuck_netlist: {args.pipe} defines {modules}, expected only {PIPE_MODULE}")
    pipe = replace_once(rf"^(\s*)module\s+{PIPE_MODULE}\b", rf"\1module {stuck_pipe}", pipe,
                        f"module {PIPE_MODULE}")
    pipe = replace_once(rf"^(\s*){cell}(\s+\\?(?:\S*\.)?{instance}\s)", rf"\1{stuck_cell}\2", pipe,
                        f"instance {instance}")
    (args.out / f"{stuck_pipe}.v").write_text(pipe)

    # Top copy whose chosen partition is that copy
    top = args.top.read_text()
    top = replace_once(rf"^(\s*){PIPE_MODULE}(\s+u_pipe{args.stuck_pipe}\s)", rf"\1{stuck_pipe}\2", top,
                       f"instance u_pipe{args.stuck_pipe}")
    (args.out / args.top.name).write_text(top)

    print(f"stuck_netlist: {stuck_cell} at u_pipe{args.stuck_pipe}.{instance.replace(chr(92), '')}")


if __name__ == "__main__":
    main()
