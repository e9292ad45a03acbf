#!/usr/bin/env python3
"""Macro placement of a level, by master name and instance name, from its outline."""
import math
import os
import re
import sys

import design

# every memory macro has its pins on the west edge in R0; MY turns them east
PINS_WEST = "R0"
PINS_EAST = "MY"


class Placer:
    def __init__(self, plan):
        self.core = plan["core"]
        self.placed = []
        masters = os.environ["MACROS"].split()
        lefs = dict(zip(masters, os.environ["MACRO_LEFS"].split()))
        self.sizes = {}
        for master in masters:
            macro = design.read_lef_macro(lefs[master], master)
            self.sizes[master] = (macro.width, macro.height)
        self.instances = design.read_instances(os.environ["NETLIST"], masters)

    def select(self, master, pattern=".*"):
        names = [name for name, m in self.instances if m == master and re.search(pattern, name)]
        return sorted(names, key=design.natural_key)

    def place(self, name, master, x, y, orient, role, ceiling=None):
        width, height = self.sizes[master]
        llx, lly, urx, ury = self.core
        ceiling = ury if ceiling is None else ceiling
        x = llx + design.snap(x - llx, design.SITE_WIDTH)
        y = lly + design.snap(y - lly, design.ROW_HEIGHT)
        if x + width > urx + 1e-6:
            x -= design.SITE_WIDTH
        if y + height > ceiling + 1e-6:
            y -= design.ROW_HEIGHT
        # down by whole rows until the pins are on their tracks
        for _ in range(round(design.BLOCK_STEP_Y / design.ROW_HEIGHT)):
            if abs(y / design.PIN_PITCH_Y - round(y / design.PIN_PITCH_Y)) < 1e-6:
                break
            y -= design.ROW_HEIGHT
        else:
            raise SystemExit(f"{name} ({role}): no row near {y:.3f} puts its pins on the M4 tracks")
        if x < llx - 1e-6 or y < lly - 1e-6 or x + width > urx + 1e-6 or y + height > ury + 1e-6:
            raise SystemExit(f"{name} ({role}) at {x:.3f} {y:.3f} leaves the core {self.core}")
        self.placed.append({"name": name, "master": master, "x": design.grid(x), "y": design.grid(y),
                            "width": width, "height": height, "orient": orient, "role": role})

    def column(self, names, master, x, top, orient, role):
        width, height = self.sizes[master]
        for name in names:
            self.place(name, master, x, top - height, orient, role, ceiling=top)
            top = self.placed[-1]["y"]

    def pair_row(self, names, master, y, left, right, role):
        """Pairs placed back to back, pins outward, spread evenly between left and right."""
        width, height = self.sizes[master]
        pairs = [names[i:i + 2] for i in range(0, len(names), 2)]
        gap = (right - left - 2 * width * len(pairs)) / (len(pairs) + 1)
        if gap < 2 * design.setting("MACRO_HALO"):
            raise SystemExit(f"{role}: {len(pairs)} pairs leave {gap:.2f} um between them")
        # one site more than the width, since the sliver that the rounded
        # width leaves between two obstructions is under their spacing
        pitch = design.snap_up(width, design.SITE_WIDTH) + design.SITE_WIDTH
        x = left + gap
        for pair in pairs:
            self.place(pair[0], master, x, y, PINS_WEST, role)
            if len(pair) > 1:
                self.place(pair[1], master, self.placed[-1]["x"] + pitch, y, PINS_EAST, role)
            x += 2 * width + gap


def lane(placer):
    llx, lly, urx, ury = placer.core
    template = "fakeram7_64x256"
    line = "fakeregfile_64x64"
    copy_a = placer.select(template, os.environ["TEMPLATE_A"])
    copy_b = placer.select(template, os.environ["TEMPLATE_B"])
    lines = placer.select(line)
    if len(copy_a) != 2 or len(copy_b) != 2 or len(lines) != 8:
        raise SystemExit(f"lane macros: copy A {copy_a}, copy B {copy_b}, {len(lines)} line macros")
    width, height = placer.sizes[template]

    # spill side west, fill side east, templates at the north end facing the lane's middle
    placer.column(copy_a, template, llx, ury, PINS_EAST, "template A")
    placer.column(copy_b, template, urx - width, ury, PINS_WEST, "template B")

    # the in-flight buffer in one row across the lane, above the south-edge logic
    placer.pair_row(lines, line, lly + design.setting("LINE_ROW_Y"), llx, urx, "in-flight buffer")


# The router reaches a memory's M4 pins from the first M5 track outside its
# pin face. Where that track lies more than about 0.03 um out, the M4 stubs
# run past the ends of the memory's own M4 supply pins and break their
# spacing, so a column moves into its channel by whole sites until a track
# lies within 0.016 um of the face.
M5_OFFSET = 0.024
M5_PITCH = 0.048
PIN_TRACK_REACH = 0.016


def pin_face_on_track(x, width, orient, origin):
    x = origin + design.snap(x - origin, design.SITE_WIDTH)
    for step in range(round(M5_PITCH * 1000) + 1):
        moved = x + step * design.SITE_WIDTH * (1 if orient == PINS_EAST else -1)
        face = moved + width if orient == PINS_EAST else moved
        tracks = (face - M5_OFFSET) / M5_PITCH
        track = math.ceil(tracks - 1e-9) if orient == PINS_EAST else math.floor(tracks + 1e-9)
        if abs(M5_OFFSET + track * M5_PITCH - face) <= PIN_TRACK_REACH + 1e-9:
            return moved
    raise SystemExit(f"no site near {x:.3f} puts an M5 track at the memory's pin face")


def alloc(placer):
    llx, lly, urx, ury = placer.core
    way = "fakeregfile_128x64"
    stack = "fakeram_256x64"
    ways = placer.select(way)
    stacks = placer.select(stack)
    if len(ways) != 16 or len(stacks) != 4:
        raise SystemExit(f"allocator macros: {len(ways)} pointer-cache ways, {len(stacks)} stack macros")

    # Memories block every horizontal layer of a partition, and only M5 runs
    # over them, so no net may cross a memory east to west. Each bank's four
    # ways, and the four stack macros, stand as two columns of two at the
    # north edge, facing each other across a channel that holds the unit's
    # own logic (address, write data, compare and way select), so that only
    # the unit's few result nets leave the channel, southward. The blocks
    # stand back to back, and the middle and the south band stay open from
    # edge to edge.
    blocks = [ways[0:4], ways[4:8], stacks, ways[8:12], ways[12:16]]
    masters = [way, way, stack, way, way]
    widths = [placer.sizes[m][0] for m in masters]
    pitches = [design.snap_up(w, design.SITE_WIDTH) + design.SITE_WIDTH for w in widths]
    fixed = sum(w + p for w, p in zip(widths, pitches)) - (pitches[-1] - widths[-1])
    bank_channel = design.setting("BANK_CHANNEL")
    stack_channel = design.snap_down(urx - llx - fixed - 4 * bank_channel, design.SITE_WIDTH)
    channels = [bank_channel, bank_channel, stack_channel, bank_channel, bank_channel]
    if min(channels) < 2 * design.setting("MACRO_HALO"):
        raise SystemExit(f"allocator: channels of {channels} um between the memory columns")
    x = llx
    for names, master, width, pitch, channel in zip(blocks, masters, widths, pitches, channels):
        placer.column(names[0:2], master, pin_face_on_track(x, width, PINS_EAST, llx), ury, PINS_EAST,
                      "memory block")
        west = placer.placed[-1]["x"] + width + channel
        placer.column(names[2:4], master, pin_face_on_track(west, width, PINS_WEST, llx), ury, PINS_WEST,
                      "memory block")
        x = placer.placed[-1]["x"] + pitch
    print(f"allocator memory channels of {bank_channel:.3f} um in the banks, {stack_channel:.3f} um in the stacks")


def top(plan):
    placed = []
    for name, place in plan["partitions"].items():
        placed.append({"name": name, "master": place["master"], "x": place["x"], "y": place["y"],
                       "width": place["width"], "height": place["height"], "orient": place["orient"],
                       "role": "partition"})
    return placed


def main():
    level, plan_dir = sys.argv[1], sys.argv[2]
    plan = design.read_json(f"{plan_dir}/floorplan.json")
    if level == "ccc_top":
        placed = top(plan)
    else:
        placer = Placer(plan)
        {"ccc_lane": lane, "ccc_alloc": alloc}[level](placer)
        placed = placer.placed
    design.write_json(f"{plan_dir}/macros.json", placed)

    with open(f"{plan_dir}/macros.tcl", "w") as out:
        for macro in placed:
            out.write(f"place_macro -macro_name {{{macro['name']}}} -location {{{macro['x']:.3f} {macro['y']:.3f}}}"
                      f" -orientation {macro['orient']} -exact\n")


if __name__ == "__main__":
    main()
