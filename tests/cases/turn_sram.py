#!/usr/bin/env python3
import re
import sys

source, target, instance = sys.argv[1:4]
flip = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
text = open(source).read()
pattern = re.compile(r"(- " + re.escape(instance.replace("[", "\\[").replace("]", "\\]")) +
                     r" \S+(?:\s+\+ \w+(?: \d+)*)*?\s+\+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )(\w+)")
text, count = pattern.subn(lambda match: match[1] + flip[match[2]], text)
if count != 1:
    sys.exit(f"turn_sram: {instance} not found in {source}")
open(target, "w").write(text)
