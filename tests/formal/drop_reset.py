#!/usr/bin/env python3
import os
import re
import sys

source, target, rtl_file, line, register = sys.argv[1:6]
text = open(source).read()

# THE REGISTER'S FLOP
# The frontend names each register's flop after the register, so the hierarchical name picks one instance.
name = re.escape(f"$driver${register}")
pattern = re.compile(r"((?:  attribute [^\n]*\n)*)  cell (\$aldff|\$adff|\$aldffe|\$adffe) " + name
                     + r"\n((?:    [^\n]*\n)*?)  end\n")
found = list(pattern.finditer(text))
if len(found) != 1:
    sys.exit(f"drop_reset: {len(found)} flops with a reset named {register}")
attributes, kind, body = found[0].groups()
place = f"{os.path.basename(rtl_file)}:{line}."
source_attribute = re.search(r'attribute \\src "([^"]*)"', attributes)
if not source_attribute or place not in source_attribute.group(1):
    sys.exit(f"drop_reset: {register} is not placed at {rtl_file}:{line}")

# PLAIN FLOP
# Only the reset pins and their parameters go, so clock, enable and data stay as they were.
body = re.sub(r"    parameter \\(?:ALOAD_POLARITY|ARST_POLARITY|ARST_VALUE) [^\n]*\n", "", body)
body = re.sub(r"    connect \\(?:ALOAD|AD|ARST) [^\n]*\n", "", body)
plain = {"$aldff": "$dff", "$adff": "$dff", "$aldffe": "$dffe", "$adffe": "$dffe"}[kind]
cell = f"{attributes}  cell {plain} $driver${register}\n{body}  end\n"
text = text[:found[0].start()] + cell + text[found[0].end():]
open(target, "w").write(text)
print(re.search(r"    connect \\Q \\(\S+)\n", body).group(1))
