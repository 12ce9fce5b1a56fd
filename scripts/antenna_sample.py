#!/usr/bin/env python3
# =============================================================================
# antenna_sample.py - one gate on a long wire, for strict_antenna
# =============================================================================

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a gate on 1,000 um2 of Metal1, with or without a diode.")
parser.add_argument("output")
parser.add_argument("--diode", action="store_true", help="join a diffusion to the wire on Metal1")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_sample")


def draw(layer, left, bottom, right, top):
    cell.shapes(layout.layer(layer, 0)).insert(db.DBox(left, bottom, right, top))


# Layers: Activ 1, GatPoly 5, Cont 6, Metal1 8
ACTIV, GATPOLY, CONT, METAL1 = 1, 5, 6, 8

# Gate of 0.13 um2, reached through a poly pad and one contact
draw(ACTIV, 0.0, 0.0, 1.0, 1.0)
draw(GATPOLY, 0.435, -0.3, 0.565, 2.0)
draw(GATPOLY, 0.3, 1.5, 0.7, 1.9)
draw(CONT, 0.41, 1.61, 0.59, 1.79)
draw(METAL1, 0.3, 1.5, 100.0, 11.5)

if args.diode:
    draw(ACTIV, 50.0, 5.0, 51.0, 6.0)
    draw(CONT, 50.41, 5.41, 50.59, 5.59)

layout.write(args.output)
