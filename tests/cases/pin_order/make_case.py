"""Write a copy of a routed DEF with one fault for the pin-order check."""
import re
import sys


def place(text, name):
    found = re.search(r"\n    - " + re.escape(name) + r" [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+ -?\d+) \)", text)
    if not found:
        sys.exit(f"case: no pin {name}")
    return found


kind, source, target = sys.argv[1:4]
text = open(source).read()
if kind == "swapped":
    # Two pins of the north edge trade places.
    first, second = sorted([place(text, "l2_fill_data[0]"), place(text, "l2_evict_data[0]")], key=lambda m: m.start())
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
elif kind == "cut":
    # The last pin of the section is left out, its count kept.
    end = text.index("\nEND PINS")
    text = text[:text.rindex("\n    - ", 0, end)] + text[end:]
else:
    sys.exit(f"case: unknown kind {kind}")
open(target, "w").write(text)
