#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py - netlist copies with one planted fault
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from design_files import InputError, read_netlist, trace_chains


def instance_pattern(name, pin):
    """The instance statement of name, up to the opening of its pin."""
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    return re.compile(r"(^\s*\S+\s+" + escaped + r"[^;]*?\." + pin + r"\()([^)]*)(\))", re.M | re.S)


def open_pin(text, name, pin):
    result, count = instance_pattern(name, pin).subn(r"\g<1>\g<3>", text, count=1)
    if count != 1:
        raise InputError(f"pin {pin} of {name} not found in the text")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["chain", "output"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="mls_slice")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=6)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--position", type=int, default=400)
    parser.add_argument("--port", default="desc_ready")
    arguments = parser.parse_args()

    try:
        module = read_netlist(arguments.netlist)[arguments.module]
        text = Path(arguments.netlist).read_text()

        # ------------------------------------------------ chain cut
        # The scan input of one flop in the middle of a chain is opened.
        if arguments.fault == "chain":
            chain = trace_chains(module, arguments.chains)[arguments.chain]
            if chain.fault or arguments.position >= len(chain.flops):
                raise InputError(f"chain {arguments.chain} has no flop {arguments.position}")
            victim, pin = chain.flops[arguments.position], "SI"
            what = f"chain {arguments.chain}, flop {arguments.position}"

        # ------------------------------------------------ open output
        # The input of the buffer that drives the port is opened.
        else:
            drivers = [name for name, (master, pins) in module.instances.items()
                       if pins.get("Y") == [arguments.port] and "A" in pins]
            if len(drivers) != 1:
                raise InputError(f"{arguments.port} has {len(drivers)} buffer drivers")
            victim, pin = drivers[0], "A"
            what = f"driver of {arguments.port}"
        faulty = open_pin(text, victim, pin)
    except (InputError, KeyError, OSError) as error:
        print(f"netlist fault: cannot plant it ({error})")
        return 1

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(faulty)
    print(f"netlist fault: {pin} of {victim} ({what}) left open in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
