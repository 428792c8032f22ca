#!/usr/bin/env python3
# ============================================================================
# drop_ports.py - netlist copy without some output ports
# ============================================================================

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\n" % re.escape(port), "", text, flags=re.M)
        text = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=.*;\n" % re.escape(port), "", text, flags=re.M)
        text = re.sub(r"(\(|,)\s*%s\s*(?=[,)])" % re.escape(port), r"\1", text, count=1)
        text = text.replace("(,", "(").replace(",,", ",").replace(", )", ")").replace(",)", ")")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
