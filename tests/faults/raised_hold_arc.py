#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# raised_hold_arc.py : deliberate test bug, one hold arc raised by half
# -----------------------------------------------------------------------------
"""Deliberate test bug. Scales the hold table of ahb_hready (data falling,
against the rise of hclk) in the built wideband model at the fast corner by
1.5, so that make views-models must fail on it."""

import re
import sys

MODEL = "build/txcal/views/txcal_wideband_fast.lib"
FACTOR = 1.5

with open(MODEL) as handle:
    text = handle.read()

pin = re.search(r'pin\("ahb_hready"\)\s*\{', text)
timing = pin and re.search(r'related_pin : "hclk";\s*timing_type : hold_rising;', text[pin.end():])
if not timing:
    sys.exit("raised_hold_arc: no hold arc of ahb_hready against hclk in %s" % MODEL)
start = pin.end() + timing.end()
table = re.compile(r'(fall_constraint\(\w+\)\s*\{\s*values\()([^;]*)(\);)').search(text, start)
if not table:
    sys.exit("raised_hold_arc: no fall table in that arc")


def scaled(match):
    return '"%s"' % ",".join("%.5f" % (FACTOR * float(value)) for value in match.group(1).split(","))


rows = re.sub(r'"([^"]*)"', scaled, table.group(2))
with open(MODEL, "w") as handle:
    handle.write(text[:table.start(2)] + rows + text[table.end(2):])
print("raised_hold_arc: ahb_hready hold against hclk scaled by %.1f in %s" % (FACTOR, MODEL))
