#!/usr/bin/env python3
# ============================================================================
# cell_models.py - run-time LVT and SLVT cell models from the kit's
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("L", "SL")
STORAGE = re.compile(r"^(DFF|SDF|DLL|DHL)")
OUTPUT_DELAY = "0.01"


def convert(text, flavour):
    """One flavour's copy of a kit model file, simulator-neutral."""
    text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", text, flags=re.M | re.S)

    def module(match):
        body = match.group(0)
        name = match.group(1)
        ports = [word.strip() for word in match.group(2).split(",")]
        assigns = "".join(f"\tassign delayed_{port} = {port};\n" for port in ports
                          if re.search(rf"\bdelayed_{port}\b", body))
        # Stored outputs change 10 ps after the clock, so that flops behind a
        # zero-delay clock tree or clock gate take the old value.
        if STORAGE.match(name):
            body = re.sub(r"^(\s*)buf \((Q|QN),", rf"\1buf #{OUTPUT_DELAY} (\2,", body, flags=re.M)
        return body.replace("endmodule", assigns + "endmodule", 1)

    return re.sub(r"^module\s+(\S+)\s*\(([^)]*)\).*?^endmodule", module, text, flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's RVT model files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    parts = []
    for path in arguments.kit:
        path = Path(path)
        if not path.is_file():
            print(f"CELL MODELS FAIL: missing {path}")
            return 1
        text = path.read_text()
        for flavour in FLAVOURS:
            parts.append(convert(text, flavour))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(parts))
    count = sum(len(re.findall(r"^module ", part, re.M)) for part in parts)
    print(f"cell models: {count} modules in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
