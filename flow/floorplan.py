#!/usr/bin/env python3
"""Floorplan of the RXB fabric, written as Tcl for the layout tool."""

import argparse
import math
import os
import re
import sys

SITE = "asap7sc7p5t"
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
RAIL_WIDTH = 0.018
RAIL_CLEARANCE = 0.045
# die height step: rows and M4 tracks meet every 2.16 um, so a macro flush with
# the top edge has its M4 pins on track
HEIGHT_STEP = 2.16

UTILISATION = 0.46
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45

RAM = "fakeram7_64x256"
REGFILE = "fakeregfile_128x64"
PROCESSORS = 8
MACRO_SPACING = 14.0
ARRIVAL_GAP = 20.0
ALLOCATOR_WIDTH = 45.0
MACRO_HALO = 1.0
# M5 tracks, a quarter pitch from the origin, and the register files' pin strip
M5_PITCH = 0.048
M5_OFFSET = M5_PITCH / 4
REGFILE_PIN_STRIP = 0.048
PIN_TRACK_INSET = 0.006
TAP_DISTANCE = 25.0
# rows of each processor's band for its dispatch registers, above its macro
DISPATCH_ROWS = 12

PIN_DEPTH = 0.5
PIN_WIDTH = 0.024
# egress pins keep M5's wide-metal spacing from the notch's obstruction
PIN_SPACING = 0.072
PIN_MARGIN = 1.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def lef_tracks(tech_lef):
    layers = {}
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "DIRECTION":
                layers.setdefault(layer, {})["direction"] = words[1]
            elif layer and "FIRSTLASTPITCH" in words:
                layers.setdefault(layer, {})["firstlast"] = float(words[words.index("FIRSTLASTPITCH") + 1])
            elif layer and words[0] == "PITCH":
                value = layers.setdefault(layer, {})
                # x and y pitches: the one across the preferred direction counts
                across = words[2] if len(words) > 2 and value.get("direction") == "HORIZONTAL" else words[1]
                value.setdefault("pitch", float(across))
    tracks = {name: value for name, value in layers.items() if re.fullmatch(r"M\d", name) and "pitch" in value}
    # a quarter pitch from the origin puts M1 to M3 on the cells' pin centres
    # and M4 on the macros' pins
    for value in tracks.values():
        value["offset"] = value["pitch"] / 4
    return tracks


def snap(value, step, mode=round):
    return mode(value / step + 1e-9) * step


def fmt(value):
    return f"{value:.3f}"


class Floorplan:
    def __init__(self, width, sizes):
        self.height = snap(width / 2, HEIGHT_STEP)
        self.width = 2 * self.height
        self.notch_x = snap((1 - NOTCH_WIDTH) * self.width, SITE_WIDTH)
        # the floor lies 54 nm above a row edge, since the grid drops a rail
        # that comes closer to the notch's obstructions
        self.notch_y = snap((1 - NOTCH_HEIGHT) * self.height, ROW_HEIGHT) + RAIL_WIDTH / 2 + RAIL_CLEARANCE
        self.ram = sizes[RAM]
        self.regfile = sizes[REGFILE]

    @staticmethod
    def width_for_area(area):
        l_share = 1 - NOTCH_WIDTH * NOTCH_HEIGHT
        return math.sqrt(2 * area / (UTILISATION * l_share))

    def l_area(self):
        return self.width * self.height - (self.width - self.notch_x) * (self.height - self.notch_y)

    def macro_area(self):
        ram_w, ram_h = self.ram
        reg_w, reg_h = self.regfile
        return 12 * ram_w * ram_h + 4 * reg_w * reg_h

    def channel(self):
        return (self.width - PROCESSORS * self.ram[0]) / (PROCESSORS // 2)

    def return_row(self):
        ram_w, _ = self.ram
        pair = 2 * ram_w + self.channel()
        places = []
        for processor in range(PROCESSORS):
            left = (processor // 2) * pair
            if processor % 2 == 0:
                places.append((processor, left, 0.0, "MY"))
            else:
                places.append((processor, left + ram_w + self.channel(), 0.0, "R0"))
        return places

    def dispatch_bands(self):
        # each processor's dispatch registers stand in a band of rows just
        # above its own return buffer, under its dispatch pins
        ram_w, ram_h = self.ram
        y0 = snap(ram_h + MACRO_HALO, ROW_HEIGHT, math.ceil)
        y1 = y0 + DISPATCH_ROWS * ROW_HEIGHT
        return [(processor, snap(x, SITE_WIDTH, math.ceil), y0, snap(x + ram_w, SITE_WIDTH, math.floor), y1)
                for processor, x, _, _ in self.return_row()]

    def arrival_row(self):
        ram_w, ram_h = self.ram
        y = snap(self.height - ram_h, M4_PITCH, math.floor)
        first = self.notch_x - 4 * ram_w - 3 * ARRIVAL_GAP
        return [(index, first + index * (ram_w + ARRIVAL_GAP), y, "R0") for index in range(4)]

    def bank_row(self):
        reg_w, reg_h = self.regfile
        top = self.arrival_row()[0][2]
        # the banks' pins lie in a strip at their east edge, between the ends
        # of their own M4 supply stripes. the router left spacing faults where
        # the nearest M5 track crossed that strip at its outer side, so every
        # bank is set on one phase of the M5 tracks, with a track near the
        # strip's middle
        pitch = math.ceil((reg_w + MACRO_SPACING) / M5_PITCH - 1e-9) * M5_PITCH
        east = self.notch_x - ALLOCATOR_WIDTH
        strip = east - REGFILE_PIN_STRIP
        east -= (strip + PIN_TRACK_INSET - M5_OFFSET) % M5_PITCH
        return [(index, round(east - reg_w - (3 - index) * pitch, 3), top - reg_h, "MY")
                for index in range(4)]


def spread(names, start, end, layer_pitch, layer_offset):
    step = (end - start) / len(names)
    places = []
    last = None
    for index, name in enumerate(names):
        centre = start + (index + 0.5) * step
        track = round((centre - layer_offset) / layer_pitch)
        if last is not None and track <= last:
            track = last + 1
        last = track
        places.append((name, layer_offset + track * layer_pitch))
    return places


def bits(name, count):
    return [f"{name}[{bit}]" for bit in range(count)]


def processor_pins(processor):
    dispatch = bits(f"dsp_data[{processor}]", 128) + [f"dsp_valid[{processor}]", f"dsp_last[{processor}]",
                                                       f"dsp_credit[{processor}]"]
    returned = bits(f"ret_data[{processor}]", 128) + [f"ret_valid[{processor}]", f"ret_last[{processor}]",
                                                      f"ret_credit[{processor}]"]
    return dispatch, returned


def stream_pins(prefix):
    return bits(f"{prefix}_tdata", 128) + [f"{prefix}_tvalid", f"{prefix}_tlast", f"{prefix}_tready"]


def apb_pins():
    return (bits("apb_paddr", 12) + ["apb_psel", "apb_penable", "apb_pwrite"] + bits("apb_pwdata", 32)
            + bits("apb_prdata", 32) + ["apb_pready", "apb_pslverr"])


def scan_pins():
    return ["scan_mode", "scan_en"] + [pin for chain in range(24) for pin in (f"scan_in[{chain}]", f"scan_out[{chain}]")]


def pin_lines(plan, tracks):
    m5 = tracks["M5"]
    m4 = tracks["M4"]
    m6 = tracks["M6"]
    lines = []

    # bottom edge: processor p's return bits under its half of the channel,
    # its dispatch bits beside them over its own return buffer
    ram_w, _ = plan.ram
    channel = plan.channel()
    for processor, x, _, _ in plan.return_row():
        dispatch, returned = processor_pins(processor)
        if processor % 2 == 0:
            groups = [(dispatch, x + PIN_MARGIN, x + ram_w),
                      (returned, x + ram_w + PIN_MARGIN, x + ram_w + channel / 2 - PIN_MARGIN)]
        else:
            groups = [(returned, x - channel / 2 + PIN_MARGIN, x - PIN_MARGIN),
                      (dispatch, x, x + ram_w - PIN_MARGIN)]
        for names, start, end in groups:
            for name, px in spread(names, start, end, m5["pitch"], m5["offset"]):
                lines.append(("M5", name, px, 0.0))

    # notch floor: egress, port 0 west of port 1
    half = (plan.width - plan.notch_x) / 2
    for port in range(2):
        start = plan.notch_x + port * half + PIN_MARGIN
        for name, px in spread(stream_pins(f"egr{port}"), start, start + half - 2 * PIN_MARGIN,
                               m5["pitch"], m5["offset"]):
            lines.append(("M5", name, px, plan.notch_y - PIN_SPACING))

    # left edge, top down: arrival ports beside their lanes
    arrival_top = plan.height - PIN_MARGIN
    arrival_bottom = plan.notch_y + PIN_MARGIN
    arrival = stream_pins("arr0") + stream_pins("arr1")
    for name, py in spread(list(reversed(arrival)), arrival_bottom, arrival_top, m4["pitch"], m4["offset"]):
        lines.append(("M4", name, 0.0, py))

    # clocks and resets low in the bottom band, core_clk on M6 at 50 um
    clock_y = snap(50.0 - m6["offset"], m6["pitch"]) + m6["offset"]
    for index, name in enumerate(["core_clk", "core_rst_n", "pclk", "presetn"]):
        lines.append(("M6", name, 0.0, clock_y + index * 16 * m6["pitch"]))

    # apb and scan below, over return buffer 0, which blocks M1 to M4 only
    lower = apb_pins() + scan_pins()
    for name, py in spread(lower, PIN_MARGIN, clock_y - 2.0, m6["pitch"], m6["offset"]):
        lines.append(("M6", name, 0.0, py))
    return lines


def track_lines(tracks):
    lines = []
    for layer in sorted(tracks, key=lambda name: int(name[1:])):
        value = tracks[layer]
        pitch = value["pitch"]
        offset = value["offset"]
        if "firstlast" in value:
            # rows hold 7 tracks, with the wider pitch next to the rails
            first = value["firstlast"]
            per_row = int(round((ROW_HEIGHT - 2 * first) / pitch)) + 1
            offsets = [first + k * pitch for k in range(per_row)] + [ROW_HEIGHT]
            for y_offset in offsets:
                lines.append(f"make_tracks {layer} -x_offset {fmt(offset)} -x_pitch {fmt(pitch)} "
                             f"-y_offset {fmt(y_offset)} -y_pitch {fmt(ROW_HEIGHT)}")
        else:
            lines.append(f"make_tracks {layer} -x_offset {fmt(offset)} -x_pitch {fmt(pitch)} "
                         f"-y_offset {fmt(offset)} -y_pitch {fmt(pitch)}")
    return lines


def emit(plan, tracks, out):
    notch = (plan.notch_x, plan.notch_y, plan.width, plan.height)
    ram_w, ram_h = plan.ram
    reg_w, reg_h = plan.regfile
    cell_budget = UTILISATION * plan.l_area() - plan.macro_area()
    w = out.write

    w("# generated by flow/floorplan.py\n\n")
    w(f"# die {fmt(plan.width)} x {fmt(plan.height)} um, L area {plan.l_area():.0f} um2, "
      f"macros {plan.macro_area():.0f} um2\n")
    w(f"# {UTILISATION:.0%} over the L leaves {cell_budget:.0f} um2 for cells and taps\n")
    w(f"set die {{0 0 {fmt(plan.width)} {fmt(plan.height)}}}\n")
    w(f"set notch {{{' '.join(fmt(value) for value in notch)}}}\n\n")

    w("# outline\n")
    w(f"initialize_floorplan -die_area $die -core_area $die -site {SITE}\n\n")

    w("# tracks\n")
    for line in track_lines(tracks):
        w(line + "\n")
    w("\n")

    w("# notch\n")
    w("set block [ord::get_db_block]\n")
    w("set tech [ord::get_db_tech]\n")
    w("set dbu [$block getDbUnitsPerMicron]\n")
    w("lassign [lmap value $notch {expr {round($value * $dbu)}}] notch_x0 notch_y0 notch_x1 notch_y1\n")
    w("create_blockage -region $notch\n")
    w("foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {\n")
    w("  odb::dbObstruction_create $block [$tech findLayer $layer] $notch_x0 $notch_y0 $notch_x1 $notch_y1\n")
    w("}\n\n")
    w("# rows stop at the notch\n")
    w("foreach row [$block getRows] {\n")
    w("  set box [$row getBBox]\n")
    w("  if {[$box yMax] <= $notch_y0 || [$box xMax] <= $notch_x0} {\n")
    w("    continue\n")
    w("  }\n")
    w("  set name [$row getName]\n")
    w("  set site [$row getSite]\n")
    w("  set orient [$row getOrient]\n")
    w("  set step [$row getSpacing]\n")
    w("  set origin [$row getOrigin]\n")
    w("  set sites [expr {($notch_x0 - [lindex $origin 0]) / $step}]\n")
    w("  odb::dbRow_destroy $row\n")
    w("  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $step\n")
    w("}\n\n")

    w("# macros by master and name, in index order\n")
    w("proc macros {master pattern} {\n")
    w("  set found {}\n")
    w("  foreach inst [[ord::get_db_block] getInsts] {\n")
    w("    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {\n")
    w("      lappend found [$inst getName]\n")
    w("    }\n")
    w("  }\n")
    w("  return [lsort -dictionary $found]\n")
    w("}\n\n")
    w("proc place_row {names places} {\n")
    w("  if {[llength $names] != [llength $places]} {\n")
    w("    error \"found [llength $names] macros for [llength $places] places: $names\"\n")
    w("  }\n")
    w("  foreach name $names place $places {\n")
    w("    lassign $place x y orient\n")
    w("    place_macro -macro_name $name -location [list $x $y] -orientation $orient\n")
    w("    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM\n")
    w("  }\n")
    w("}\n\n")

    def places(rows):
        return "\n".join(f"  {{{fmt(x)} {fmt(y)} {orient}}}" for _, x, y, orient in rows)

    w(f"# return buffers along the bottom in processor order, {plan.channel():.2f} um channels\n")
    w("# each pair is mirrored so that its pins face the shared channel\n")
    w(f"set return_buffers [macros {RAM} {{^g_proc\\\\?\\[\\d+\\\\?\\][./]u_ret_lane[./]}}]\n")
    w(f"place_row $return_buffers {{\n{places(plan.return_row())}\n}}\n\n")

    w("# arrival buffers along the top of the left arm, pins west toward the lanes\n")
    w(f"set arrival_buffers [macros {RAM} {{^g_arr\\\\?\\[\\d+\\\\?\\][./]u_arr_lane[./]}}]\n")
    w(f"place_row $arrival_buffers {{\n{places(plan.arrival_row())}\n}}\n\n")

    w("# flow-table banks hang under the arrival buffers, pins east toward the allocator\n")
    w(f"set table_banks [macros {REGFILE} {{^u_flow_table[./]}}]\n")
    w(f"place_row $table_banks {{\n{places(plan.bank_row())}\n}}\n\n")

    w("# dispatch registers\n")
    w("# each processor's dispatch data, last and valid registers keep to a fence\n")
    w("# of rows just above its own return buffer, so that the wires from its\n")
    w("# dispatch pins run straight up over the macro. left free, the placer\n")
    w("# drew them toward the crossbar, up to 300 um from their pins\n")
    w("proc dispatch_band {processor box} {\n")
    w("  set block [ord::get_db_block]\n")
    w("  set dbu [$block getDbUnitsPerMicron]\n")
    w("  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1\n")
    w("  set region [odb::dbRegion_create $block dispatch_$processor]\n")
    w("  $region setRegionType EXCLUSIVE\n")
    w("  odb::dbBox_create $region $x0 $y0 $x1 $y1\n")
    w("  set group [odb::dbGroup_create $region dispatch_$processor]\n")
    w("  set pattern [format {^g_proc\\\\?\\[%d\\\\?\\][./]u_dsp_port[./](dsp_data|dsp_last|valid)\\y} $processor]\n")
    w("  set members 0\n")
    w("  foreach inst [$block getInsts] {\n")
    w("    if {[regexp $pattern [$inst getName]] && [regexp {^S?DFF} [[$inst getMaster] getName]]} {\n")
    w("      $group addInst $inst\n")
    w("      incr members\n")
    w("    }\n")
    w("  }\n")
    w("  if {$members != 130} {\n")
    w("    error \"found $members dispatch registers of processor $processor, not 130\"\n")
    w("  }\n")
    w("}\n")
    for processor, x0, y0, x1, y1 in plan.dispatch_bands():
        w(f"dispatch_band {processor} {{{fmt(x0)} {fmt(y0)} {fmt(x1)} {fmt(y1)}}}\n")
    w("\n")

    # the banks' pins sit between their supply stripes on M4, and cells right
    # beside them left the router no clean way out of the easternmost bank

    w("# pins\n")
    w("# a netlist may flatten each processor bundle into one bus of 128 bits a processor\n")
    w("proc port {name} {\n")
    w("  set block [ord::get_db_block]\n")
    w("  if {[$block findBTerm $name] ne \"NULL\"} {\n")
    w("    return $name\n")
    w("  }\n")
    w("  if {[regexp {^(\\w+)\\[(\\d+)\\]\\[(\\d+)\\]$} $name -> bus processor bit]} {\n")
    w("    set flat \"$bus\\[[expr {$processor * 128 + $bit}]\\]\"\n")
    w("    if {[$block findBTerm $flat] ne \"NULL\"} {\n")
    w("      return $flat\n")
    w("    }\n")
    w("  }\n")
    w("  error \"no port $name\"\n")
    w("}\n\n")
    w("# every pin is fixed. the egress pins hang just under the notch floor,\n")
    w("# which lies inside the die box, so they get their size and place in full\n")
    w("foreach {layer name x y} {\n")
    for layer, name, x, y in pin_lines(plan, tracks):
        w(f"  {layer} {name} {fmt(x)} {fmt(y)}\n")
    w("} {\n")
    w("  if {$x == 0 || $y == 0} {\n")
    w("    place_pin -pin_name [port $name] -layer $layer -location [list $x $y] -force_to_die_boundary\n")
    w("  } else {\n")
    w(f"    place_pin -pin_name [port $name] -layer $layer -location [list $x [expr {{$y - {PIN_DEPTH / 2}}}]] \\\n")
    w(f"      -pin_size {{{PIN_WIDTH} {PIN_DEPTH}}}\n")
    w("  }\n")
    w("}\n\n")

    w("# taps\n")
    w(f"tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance {TAP_DISTANCE} "
      f"-halo_width_x {MACRO_HALO} -halo_width_y {MACRO_HALO}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="tech LEF first, then the macro LEFs")
    size = parser.add_mutually_exclusive_group()
    size.add_argument("--width", type=float, default=float(os.environ.get("DIE_WIDTH", 390.0)),
                      help="die width in um (height is half of it)")
    size.add_argument("--area", type=float, help="cell and macro area in um2, from which the width follows")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef[1:])
    for macro in (RAM, REGFILE):
        if macro not in sizes:
            sys.exit(f"floorplan: no SIZE for {macro} in {args.lef[1:]}")
    tracks = lef_tracks(args.lef[0])
    width = Floorplan.width_for_area(args.area) if args.area else args.width
    plan = Floorplan(width, sizes)
    if plan.channel() < MACRO_SPACING:
        sys.exit(f"floorplan: return channels of {plan.channel():.2f} um are under {MACRO_SPACING} um")

    with open(args.out, "w") as out:
        emit(plan, tracks, out)
    print(f"floorplan: die {plan.width:.2f} x {plan.height:.2f} um, channel {plan.channel():.2f} um, "
          f"L {plan.l_area():.0f} um2, cell budget {UTILISATION * plan.l_area() - plan.macro_area():.0f} um2")


if __name__ == "__main__":
    main()
