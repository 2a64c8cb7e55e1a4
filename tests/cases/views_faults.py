#!/usr/bin/env python3
# ============================================================================
# views_faults.py
# Copies of the hand-off views with one fault each
# ============================================================================

import os
import re
import sys

VIEWS = [".lef", ".v", ".pins", ".gds", "_slow.spef", "_fast.spef",
         "_slow.lib", "_fast.lib", "_func.sdc", "_shift.sdc"]


def link_views(source, design, out):
    os.makedirs(out, exist_ok=True)
    for suffix in VIEWS:
        target = os.path.join(out, design + suffix)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(source, design + suffix)), target)


def replace_view(source, design, out, suffix, edit):
    text = open(os.path.join(source, design + suffix)).read()
    changed = edit(text)
    if changed == text:
        sys.exit(f"views_faults: the edit left {design}{suffix} unchanged")
    os.remove(os.path.join(out, design + suffix))
    with open(os.path.join(out, design + suffix), "w") as view:
        view.write(changed)


def pin_block(text, pin):
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n", start)
    return start, end


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The LEF names the pin NAME_renamed.
def rename(text, pin):
    start, end = pin_block(text, pin)
    block = text[start:end].replace(f"  PIN {pin}\n", f"  PIN {pin}_renamed\n")
    return text[:start] + block + f"  END {pin}_renamed\n" + text[end + len(f"  END {pin}\n"):]


# The LEF's pin shape stands on the south edge, 1 um wide and 1 um tall.
def move(text, pin):
    start, end = pin_block(text, pin)
    block = re.sub(r"RECT\s+(\S+)\s+\S+\s+\S+\s+\S+\s*;",
                   lambda match: f"RECT  100 0 101 1 ;", text[start:end], count=1)
    return text[:start] + block + text[end:]


# Every setup constraint of the pin in the slow model is 10 ns longer.
def late_arc(text, pin):
    start = text.index(f'pin("{pin}")')
    end = text.index("pin(", start + 4)
    block = text[start:end]
    parts = re.split(r"(timing_type : setup_\w+;)", block)
    for index in range(2, len(parts), 2):
        parts[index] = re.sub(r'values\("([-\d.]+)"\)',
                              lambda match: f'values("{float(match.group(1)) + 10.0:.5f}")', parts[index], count=2)
    return text[:start] + "".join(parts) + text[end:]


# An obstruction on TopMetal2 over the whole macro, notch included
def obstruct(text, size):
    return text.replace("  OBS\n", f"  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 {size} ;\n", 1)


def main():
    kind, source, design, out = sys.argv[1:5]
    link_views(source, design, out)
    if kind == "rename":
        replace_view(source, design, out, ".lef", lambda text: rename(text, sys.argv[5]))
    elif kind == "move":
        replace_view(source, design, out, ".lef", lambda text: move(text, sys.argv[5]))
    elif kind == "late-arc":
        replace_view(source, design, out, "_slow.lib", lambda text: late_arc(text, sys.argv[5]))
    elif kind == "obstruct":
        size = re.search(r"SIZE (\S+) BY (\S+) ;", open(os.path.join(source, design + ".lef")).read())
        replace_view(source, design, out, ".lef", lambda text: obstruct(text, f"{size.group(1)} {size.group(2)}"))
    elif kind == "missing":
        os.remove(os.path.join(out, design + sys.argv[5]))
    else:
        sys.exit(f"views_faults: unknown fault {kind}")


if __name__ == "__main__":
    main()
