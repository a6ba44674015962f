#!/usr/bin/env python3
"""Netlist copy without the scan paths that layout added."""

import argparse
import re
import sys


def module_span(text, top):
    match = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    if not match:
        raise ValueError("no module %s" % top)
    end = re.search(r"\bendmodule\b", text[match.end():])
    if not end:
        raise ValueError("module %s has no end" % top)
    return match.start(), match.end() + end.end()


def remove_output(module, port):
    header = re.match(r"(module\s+\S+\s*\()([^;]*)(\);)", module)
    names = [name.strip() for name in header.group(2).split(",")]
    if port not in names:
        raise ValueError("no port %s in the module header" % port)
    kept = ",\n    ".join(name for name in names if name != port)
    module = header.group(1) + kept + header.group(3) + module[header.end():]
    declaration = re.compile(r"\boutput\s+(\[\d+:\d+\]\s*)?%s\s*;" % re.escape(port))
    module, count = declaration.subn(lambda match: "wire %s%s;" % (match.group(1) or "", port), module)
    if count != 1:
        raise ValueError("%d output declarations of %s" % (count, port))
    return module


def reconnect(module, instance, pin, expression):
    start = re.search(r"\s\\?%s\s*\(" % re.escape(instance), module)
    if not start:
        raise ValueError("no instance %s" % instance)
    end = module.index(";", start.end())
    body = module[start.end():end]
    connection = re.search(r"\.%s\s*\(" % re.escape(pin), body)
    if not connection:
        raise ValueError("instance %s has no connection on %s" % (instance, pin))

    # find the parenthesis that closes the connection
    depth = 1
    position = connection.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(body[position], 0)
        position += 1
    body = body[:connection.end()] + expression + body[position - 1:]
    return module[:start.end()] + body + module[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT",
                        help="output port that becomes a wire")
    parser.add_argument("--reconnect", action="append", default=[], metavar="INSTANCE.PIN=EXPRESSION",
                        help="connection of a partition pin, set back to what the RTL gives it")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
        first, last = module_span(text, args.top)
        module = text[first:last]
        for port in args.remove_output:
            module = remove_output(module, port)
            print("scan_free_netlist: %s is no longer an output of %s" % (port, args.top))
        for item in args.reconnect:
            match = re.match(r"^([^.=]+)\.([^=]+)=(.+)$", item)
            if not match:
                raise ValueError("cannot read --reconnect %s" % item)
            module = reconnect(module, *match.groups())
            print("scan_free_netlist: %s.%s connected to %s" % match.groups())
    except (OSError, ValueError) as error:
        print("scan_free_netlist: FAIL: %s" % error)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text[:first] + module + text[last:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
