#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_ports.py  Netlist copy with chosen top outputs made internal
# -----------------------------------------------------------------------------

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"^\s*module\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), re.MULTILINE | re.DOTALL)
    match = header.search(text)
    if match is None:
        raise ValueError("no module %s" % top)
    end = text.find("endmodule", match.end())
    body = text[match.end():end]

    # Port list
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError("%s has no port %s" % (top, " ".join(missing)))
    kept = [name for name in names if name not in ports]
    new_header = text[match.start():match.start(1)] + ", ".join(kept) + ");"

    # Each dropped output stays as a wire, so its drivers keep their net
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), re.MULTILINE)
        body, count = declaration.subn(lambda found: "%swire%s %s;" % (found.group(1), found.group(3) or "", port), body)
        if count != 1:
            raise ValueError("no single output declaration of %s" % port)

    return text[:match.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    try:
        text = drop_ports(text, arguments.top, arguments.port)
    except ValueError as error:
        sys.exit("drop_ports.py: %s" % error)
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
