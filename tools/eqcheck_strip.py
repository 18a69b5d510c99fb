#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eqcheck_strip.py  Netlist copy without the scan outputs
# ----------------------------------------------------------------------------

import re
import sys

source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
ports = sys.argv[4:]
text = open(source).read()

# Top module only
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"eqcheck_strip: module {top} not found in {source}")
start, end = header.span()
body_end = text.index("endmodule", end)
body = text[end:body_end]

port_list = header.group(1)
for port in ports:
    names = [name.strip() for name in port_list.split(",")]
    if names.count(port) != 1:
        sys.exit(f"eqcheck_strip: port {port} is not in the port list of {top} exactly once")
    names.remove(port)
    port_list = ", ".join(names)

    # The declaration becomes a wire, so that the drivers keep a net
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
    if count != 1:
        sys.exit(f"eqcheck_strip: output declaration of {port} found {count} times in {top}")

text = text[:start] + "module " + top + " (" + port_list + ");" + body + text[body_end:]
open(target, "w").write(text)
