#!/usr/bin/env python3
"""Hold a placed or final layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys

# Targets of the specification
TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.015
TARGET_ASPECT = 1.6
ASPECT_TOLERANCE = 0.001
PLACED_UTILIZATION_LIMIT = 0.65
MIN_BAND = 70.0
MIN_CHANNEL = 100.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
POWER_LAYERS = ["Metal5", "TopMetal1", "TopMetal2"]
SRAM_COUNTS = {
    "txb": {"RM_IHPSG13_2P_1024x32_c2_bm_bist": 4, "RM_IHPSG13_2P_256x32_c2_bm_bist": 2,
            "RM_IHPSG13_2P_512x16_c2_bm_bist": 2},
    "upper_bank": {"RM_IHPSG13_2P_1024x32_c2_bm_bist": 4},
}
BANK_MASTER = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
PARTITION = "upper_bank"

# Port groups and their sides; a range is a share of the edge
TOP_PIN_SIDES = [
    (r"s_axis_.*", "west", None),
    (r"fh_dl_in\[.*", "west", (1 / 3, 2 / 3)),
    (r"fh_dl_out\[.*", "east", "band"),
    (r"(m_axis_|rd_req_|cmd_|rsp_).*", "south", None),
    (r"(clk_core|rst_core_n)", "south", (1 / 3, 2 / 3)),
    (r"(reg_|pwr_|scan_).*|clk_reg|rst_reg_n|test_mode", "north", None),
]
SUPPLY_TAPS = {"VDD": {"west": 2, "south": 2, "north": 2},
               "VSS": {"west": 2, "south": 2, "north": 2}}
SWITCHED_TAPS = 4
SCAN_CHAINS = {"txb": {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core", 4: "clk_reg",
                       5: PARTITION},
               "upper_bank": {0: "clk"}}
PASSTHROUGH_STAGE = re.compile(r"passthrough\.stage([12])_q")
PASSTHROUGH_BITS = 160
PASSTHROUGH_WEST_SHARE = 0.15
SYNCHRONIZER_FIRST_STAGE = re.compile(r"\.stage1_q($|\$)")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d")
# Cells that pass their input A on: repeaters, and the delay cells that hold
# repair and the clock advance add after placement
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w+)_\d")
SPARE = re.compile(r"spare_\d+_")
FILLER = re.compile(r"sg13g2_fill_\d")
DECAP = re.compile(r"sg13g2_decap_\d")


failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"pass  {message}")


def check(condition, message):
    if condition:
        passed(message)
    else:
        fail(message)
    return condition


# Readers

def read_settings(path):
    """Source the flow's settings in tclsh and return its variables."""
    script = f"""
        foreach name {{LEVEL LEVEL_DIR THREADS SDC_FILE}} {{ set ::env($name) {{}} }}
        foreach name {{PDK_ROOT PLATFORM_DIR}} {{
            if {{![info exists ::env($name)]}} {{ set ::env($name) {{}} }}
        }}
        source {{{path}}}
        foreach name [lsort [info vars]] {{
            if {{$name in {{env auto_index tcl_platform}}}} {{
                continue
            }} elseif {{[array exists $name]}} {{
                foreach key [lsort [array names $name]] {{ puts "${{name}}($key)\\t[set ${{name}}($key)]" }}
            }} elseif {{![string match *env* $name] && ![string match tcl* $name]}} {{
                puts "$name\\t[set $name]"
            }}
        }}
    """
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"check_floorplan: cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef(paths):
    """Return macros with size, class and pins (direction, use, layers)."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "layers": set()}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "LAYER":
                    pin["layers"].add(words[1])
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                    macro = None
    for name, macro in macros.items():
        if macro["size"] is None:
            sys.exit(f"check_floorplan: macro {name} has no SIZE")
    return macros


def read_lef_vias(paths):
    """Names of the vias that LEF files define."""
    vias = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*$", line, re.I)
                if match:
                    vias.add(match.group(1))
    return vias


def read_netlist_cells(path):
    """Count cell instances of a flat gate netlist by master."""
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        sys.exit(f"check_floorplan: no cells in {path}")
    return counts


# DEF grammar

ORIENT = r"(?:N|S|E|W|FN|FS|FE|FW)"
POINT = r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)"
BOX = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
PLACEMENT = rf"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+({ORIENT})"
PROPERTY = r"PROPERTY(?:\s+\S+\s+(?:\"[^\"]*\"|\S+))+"
VIA_NAME = r"[A-Za-z_][^\s()]*"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

HEADER_STATEMENTS = {
    "VERSION": r"VERSION\s+\S+",
    "DIVIDERCHAR": r'DIVIDERCHAR\s+"\S"',
    "BUSBITCHARS": r'BUSBITCHARS\s+"\S\S"',
    "DESIGN": r"DESIGN\s+\S+",
    "TECHNOLOGY": r"TECHNOLOGY\s+\S+",
    "UNITS": r"UNITS\s+DISTANCE\s+MICRONS\s+\d+",
    "DIEAREA": rf"DIEAREA(?:\s+{POINT}){{2,}}",
    "ROW": rf"ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+{ORIENT}\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+\d+\s+\d+"
           rf"(?:\s+\+\s+{PROPERTY})?",
    "TRACKS": r"TRACKS\s+[XY]\s+-?\d+\s+DO\s+\d+\s+STEP\s+\d+(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?(?:\s+LAYER(?:\s+\S+)+)?",
    "GCELLGRID": r"GCELLGRID\s+[XY]\s+-?\d+\s+DO\s+\d+\s+STEP\s+\d+",
}
HEADER_STATEMENTS = {keyword: re.compile(pattern) for keyword, pattern in HEADER_STATEMENTS.items()}
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
            "FILLS", "SPECIALNETS", "NETS", "GROUPS")
REQUIRED_DEF = {"DESIGN", "UNITS", "DIEAREA", "ROW", "COMPONENTS", "PINS", "BLOCKAGES",
                "SPECIALNETS", "NETS"}
# The router writes its vias, and the clock tree its wire rules, into every final layout
REQUIRED_FINAL_DEF = REQUIRED_DEF | {"VIAS", "NONDEFAULTRULES"}

SHAPES = r"(?:RING|PADRING|BLOCKRING|STRIPE|FOLLOWPIN|IOWIRE|COREWIRE|BLOCKWIRE|BLOCKAGEWIRE|FILLWIRE|FILLWIREOPC|DRCFILL)"
WIRE = re.compile(
    rf"(\S+)(?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+))*\s+{POINT}"
    rf"(?:\s+(?:{POINT}|MASK\s+\d+|RECT\s+\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)|VIRTUAL\s+{POINT}|{VIA_NAME}(?:\s+{ORIENT})?))*")
SPECIAL_WIRE = re.compile(
    rf"(?:SHIELD\s+\S+\s+)?(\S+)\s+\d+(?:\s+SHAPE\s+{SHAPES})?(?:\s+STYLE\s+\d+)?\s+{POINT}"
    rf"(?:\s+(?:{POINT}|MASK\s+\d+|{VIA_NAME}(?:\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+\d+\s+\d+)?))*")
WIRE_KEYWORDS = {"RECT", "MASK", "VIRTUAL"}
USE = r"USE\s+(?:SIGNAL|POWER|GROUND|CLOCK|TIEOFF|ANALOG|SCAN|RESET)"
SOURCE = r"SOURCE\s+(?:NETLIST|DIST|USER|TIMING|TEST)"


def options(text):
    """Split the options of a DEF item at each '+'."""
    text = text.strip()
    if not text:
        return []
    if not text.startswith("+"):
        return None
    return [option.strip() for option in re.split(r"(?:^|\s)\+\s", text)[1:]]


class Def:
    """A DEF file, read statement by statement. A statement or section that
    is not understood, or a missing section, ends the run."""

    def __init__(self, path, required=REQUIRED_DEF):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.layer_blockages = 0
        self.special = {}
        self.nets = {}
        self.net_layers = {}
        self.net_rules = {}
        self.routed_layers = set()
        self.rules = {}
        self.vias = set()
        self.via_uses = set()
        self.fills = {}
        self.regions = {}
        self.groups = {}
        self.properties = 0
        self.sections = {}
        seen = set()
        with open(path) as source:
            self.text = source.read()
        statements = [item.strip() for item in re.split(r";\s*\n", self.text) if item.strip()]
        index = 0
        while index < len(statements):
            statement = statements[index]
            keyword = statement.split(None, 1)[0]
            if "END DESIGN" in seen:
                self.reject("text after END DESIGN", statement)
            if keyword == "PROPERTYDEFINITIONS":
                statement = statement[len(keyword):].strip()
                while not statement.startswith("END PROPERTYDEFINITIONS"):
                    if not re.fullmatch(r"(?:DESIGN|COMPONENT|NET|SPECIALNET|GROUP|ROW|COMPONENTPIN|REGION|"
                                        r"NONDEFAULTRULE)\s+\S+\s+(?:INTEGER|REAL|STRING)"
                                        r"(?:\s+RANGE\s+\S+\s+\S+)?(?:\s+\S+)?", statement):
                        self.reject("property definition not understood", statement)
                    self.properties += 1
                    index += 1
                    if index >= len(statements):
                        sys.exit(f"check_floorplan: {path}: PROPERTYDEFINITIONS does not end")
                    statement = statements[index]
                seen.add(keyword)
                remainder = statement[len("END PROPERTYDEFINITIONS"):].strip()
                if remainder:
                    statements[index] = remainder
                    continue
            elif keyword in SECTIONS:
                match = re.fullmatch(rf"{keyword}\s+(\d+)", statement)
                if not match:
                    self.reject(f"{keyword} has no count", statement)
                if keyword in seen:
                    self.reject(f"second {keyword} section", statement)
                count = int(match.group(1))
                body = []
                index += 1
                while index < len(statements) and not statements[index].startswith(f"END {keyword}"):
                    body.append(statements[index])
                    index += 1
                if index >= len(statements):
                    sys.exit(f"check_floorplan: {path}: {keyword} does not end")
                handler = getattr(self, "_" + keyword.lower())
                for item in body:
                    if not item.startswith("-"):
                        self.reject(f"{keyword} item does not begin with '-'", item)
                    handler(item)
                if len(body) != count:
                    sys.exit(f"check_floorplan: {path}: {keyword} says {count} and holds {len(body)}")
                self.sections[keyword] = count
                seen.add(keyword)
                # the END line can share a statement with the following one
                remainder = statements[index][len(f"END {keyword}"):].strip()
                if remainder:
                    statements[index] = remainder
                    continue
            elif statement == "END DESIGN":
                seen.add("END DESIGN")
            elif statement.startswith("END DESIGN"):
                self.reject("text after END DESIGN", statement[len("END DESIGN"):].strip())
            elif keyword in HEADER_STATEMENTS:
                if not HEADER_STATEMENTS[keyword].fullmatch(statement):
                    self.reject(f"{keyword} not understood", statement)
                self._statement(keyword, statement.split())
                seen.add(keyword)
            else:
                self.reject(f"section {keyword} is not understood", statement)
            index += 1
        missing = (required - seen) | ({"END DESIGN"} - seen)
        if missing:
            sys.exit(f"check_floorplan: {path}: missing {', '.join(sorted(missing))}")
        self.core = (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                     max(r[2] for r in self.rows), max(r[3] for r in self.rows))
        del self.text

    def reject(self, reason, statement):
        position = self.text.find(statement)
        line = self.text.count("\n", 0, position) + 1 if position >= 0 else "?"
        first = statement.splitlines()[0][:100]
        sys.exit(f"check_floorplan: {self.path}:{line}: {reason}: {first}")

    def um(self, value):
        return float(value) / self.units

    def use_vias(self, wire):
        self.via_uses.update(name for name in re.findall(rf"\)\s+({VIA_NAME})", wire) if name not in WIRE_KEYWORDS)

    def _statement(self, keyword, words):
        if keyword == "UNITS":
            self.units = float(words[3])
        elif keyword == "DESIGN":
            self.design = words[1]
        elif keyword == "DIEAREA":
            numbers = [self.um(word) for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            x, y = self.um(words[3]), self.um(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = self.um(words[11]), self.um(words[12])
            self.rows.append((x, y, x + count_x * step_x, y + max(count_y, 1) * 3.78))

    def _vias(self, item):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        via_options = options(match.group(2))
        if not via_options:
            self.reject("via not understood", item)
        for option in via_options:
            if not re.fullmatch(rf"VIARULE\s+\S+|CUTSIZE\s+\d+\s+\d+|LAYERS\s+\S+\s+\S+\s+\S+|CUTSPACING\s+\d+\s+\d+|"
                                rf"ENCLOSURE(?:\s+\d+){{4}}|ROWCOL\s+\d+\s+\d+|ORIGIN\s+-?\d+\s+-?\d+|"
                                rf"OFFSET(?:\s+-?\d+){{4}}|PATTERN\s+\S+|RECT\s+\S+\s+{BOX}|"
                                rf"POLYGON\s+\S+(?:\s+{POINT}){{3,}}", option):
                self.reject("via not understood", item)
        self.vias.add(match.group(1))

    def _nondefaultrules(self, item):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        rule_options = options(match.group(2))
        if not rule_options:
            self.reject("non-default rule not understood", item)
        layers = {}
        for option in rule_options:
            layer = re.fullmatch(r"LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+DIAGWIDTH\s+\d+)?(?:\s+SPACING\s+(\d+))?"
                                 r"(?:\s+WIREEXT\s+\d+)?", option)
            if layer:
                layers[layer.group(1)] = (self.um(layer.group(2)),
                                          self.um(layer.group(3)) if layer.group(3) else None)
            elif not re.fullmatch(rf"HARDSPACING|VIA\s+\S+|VIARULE\s+\S+|MINCUTS\s+\S+\s+\d+|{PROPERTY}", option):
                self.reject("non-default rule not understood", item)
        self.rules[match.group(1)] = layers

    def _regions(self, item):
        match = re.fullmatch(rf"-\s+(\S+)((?:\s+{BOX})+)(?:\s+\+\s+TYPE\s+(?:FENCE|GUIDE))?(?:\s+\+\s+{PROPERTY})?",
                             item)
        if not match:
            self.reject("region not understood", item)
        numbers = re.findall(r"-?\d+", match.group(2))
        self.regions[match.group(1)] = tuple(self.um(v) for v in numbers[:4])

    def _groups(self, item):
        match = re.fullmatch(r"-\s+(\S+)((?:\s+[^\s+]\S*)*)(.*)", item, re.S)
        group_options = options(match.group(3)) if match else None
        if group_options is None or not all(
                re.fullmatch(rf"REGION\s+\S+|SOFT(?:\s+(?:MAXX|MAXY|MAXHALFPERIMETER)\s+\d+)*|{PROPERTY}", option)
                for option in group_options):
            self.reject("group not understood", item)
        self.groups[match.group(1)] = match.group(2).split()

    def _components(self, item):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        component_options = options(match.group(3)) if match else None
        if component_options is None:
            self.reject("component not understood", item)
        name, master = match.group(1), match.group(2)
        component = {"master": master, "status": "UNPLACED", "origin": None, "orient": None, "source": None}
        for option in component_options:
            place = re.fullmatch(PLACEMENT, option)
            if place:
                component.update(status=place.group(1), origin=(self.um(place.group(2)), self.um(place.group(3))),
                                 orient=place.group(4))
            elif re.fullmatch(SOURCE, option):
                component["source"] = option.split()[1]
            elif not re.fullmatch(rf"UNPLACED|WEIGHT\s+\d+|REGION\s+\S+|EEQMASTER\s+\S+|"
                                  rf"HALO(?:\s+SOFT)?(?:\s+\d+){{4}}|ROUTEHALO\s+\d+\s+\S+\s+\S+|{PROPERTY}", option):
                self.reject("component not understood", item)
        self.components[name] = component

    def _pins(self, item):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        pin_options = options(match.group(2))
        if not pin_options or not re.fullmatch(r"NET\s+\S+", pin_options[0]):
            self.reject("pin not understood", item)
        name = match.group(1)
        pin = {"net": pin_options[0].split()[1], "use": "SIGNAL", "direction": None, "shapes": []}
        ports = [{"boxes": [], "place": None}]
        for option in pin_options[1:]:
            layer = re.fullmatch(rf"LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?\s+{BOX}",
                                 option)
            place = re.fullmatch(PLACEMENT, option)
            if option == "PORT":
                if ports[-1]["boxes"] or ports[-1]["place"]:
                    ports.append({"boxes": [], "place": None})
            elif layer:
                ports[-1]["boxes"].append((layer.group(1), [self.um(v) for v in layer.groups()[1:]]))
            elif place:
                ports[-1]["place"] = place
            elif re.fullmatch(r"DIRECTION\s+(?:INPUT|OUTPUT|INOUT|FEEDTHRU)", option):
                pin["direction"] = option.split()[1]
            elif re.fullmatch(USE, option):
                pin["use"] = option.split()[1]
            elif not re.fullmatch(rf"SPECIAL|NETEXPR\s+\"[^\"]*\"|(?:SUPPLY|GROUND)SENSITIVITY\s+\S+|"
                                  rf"ANTENNA\w+\s+\S+(?:\s+LAYER\s+\S+)?|{PROPERTY}", option):
                self.reject("pin not understood", item)
        for port in ports:
            place = port["place"]
            dx, dy = (self.um(place.group(2)), self.um(place.group(3))) if place else (0.0, 0.0)
            orient = place.group(4) if place else "N"
            for layer, box in port["boxes"]:
                box = rotate_box(box, orient)
                pin["shapes"].append((layer, (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)))
        if not pin["shapes"]:
            self.reject(f"pin {name} has no shape", item)
        self.pins[name] = pin

    def _blockages(self, item):
        placement = re.fullmatch(rf"-\s+PLACEMENT((?:\s+\+\s+(?:SOFT|PARTIAL\s+[\d.]+|COMPONENT\s+\S+|PUSHDOWN))*)"
                                 rf"((?:\s+RECT\s+{BOX})+)", item)
        layer = re.fullmatch(rf"-\s+LAYER\s+\S+(?:\s+\+\s+(?:SLOTS|FILLS|PUSHDOWN|EXCEPTPGNET|COMPONENT\s+\S+|"
                             rf"SPACING\s+\d+|DESIGNRULEWIDTH\s+\d+|MASK\s+\d+))*"
                             rf"(?:\s+(?:RECT\s+{BOX}|POLYGON(?:\s+{POINT}){{3,}}))+", item)
        if placement:
            numbers = [self.um(v) for v in re.findall(r"-?\d+", placement.group(2))]
            for start in range(0, len(numbers), 4):
                self.blockages.append(tuple(numbers[start:start + 4]))
        elif layer:
            self.layer_blockages += 1
        else:
            self.reject("blockage not understood", item)

    def _fills(self, item):
        match = re.fullmatch(rf"-\s+LAYER\s+(\S+)(?:\s+\+\s+MASK\s+\d+)?(?:\s+\+\s+OPC)?"
                             rf"((?:\s+(?:RECT\s+{BOX}|POLYGON(?:\s+{POINT}){{3,}}))+)", item)
        via = re.fullmatch(rf"-\s+VIA\s+(\S+)(?:\s+\+\s+MASK\s+\d+)?(?:\s+\+\s+OPC)?((?:\s+{POINT})+)", item)
        if match:
            shapes = len(re.findall(r"RECT|POLYGON", match.group(2)))
            self.fills[match.group(1)] = self.fills.get(match.group(1), 0) + shapes
        elif via:
            self.fills[via.group(1)] = self.fills.get(via.group(1), 0) + len(re.findall(r"\(", via.group(2)))
        else:
            self.reject("fill not understood", item)

    def _specialnets(self, item):
        match = re.match(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)(.*)", item, re.S)
        # Take each wire's shape and mask into its wire, which the options split at '+'
        rest = re.sub(r"\+\s+(SHAPE|MASK)\s", r"\1 ", match.group(3))
        net_options = options(rest)
        if net_options is None:
            self.reject("special net not understood", item)
        layers = set()
        for option in net_options:
            keyword = option.split(None, 1)[0]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                for wire in re.split(r"\s+NEW\s+", option[len(keyword):].strip()):
                    wire_match = SPECIAL_WIRE.fullmatch(wire)
                    if not wire_match:
                        self.reject(f"wire of special net {match.group(1)} not understood ({wire[:60]})", item)
                    layers.add(wire_match.group(1))
                    self.use_vias(wire)
            elif not re.fullmatch(rf"{USE}|{SOURCE}|WEIGHT\s+\d+|VOLTAGE\s+\d+|ORIGINAL\s+\S+|FIXEDBUMP|"
                                  rf"PATTERN\s+\S+|ESTCAP\s+\S+|RECT\s+\S+\s+{BOX}|POLYGON\s+\S+(?:\s+{POINT}){{3,}}|"
                                  rf"VIA\s+\S+(?:\s+{ORIENT})?(?:\s+{POINT})+|{PROPERTY}", option):
                self.reject("special net not understood", item)
        self.special[match.group(1)] = layers

    def _nets(self, item):
        match = re.match(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)(.*)", item, re.S)
        net_options = options(match.group(3))
        if net_options is None:
            self.reject("net not understood", item)
        name = match.group(1)
        layers = set()
        for option in net_options:
            keyword = option.split(None, 1)[0]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                for wire in re.split(r"\s+NEW\s+", option[len(keyword):].strip()):
                    wire_match = WIRE.fullmatch(wire)
                    if not wire_match:
                        self.reject(f"wire of net {name} not understood ({wire[:60]})", item)
                    layers.add(wire_match.group(1))
                    self.use_vias(wire)
            elif keyword == "NONDEFAULTRULE" and re.fullmatch(r"NONDEFAULTRULE\s+\S+", option):
                self.net_rules[name] = option.split()[1]
            elif not re.fullmatch(rf"{USE}|{SOURCE}|WEIGHT\s+\d+|FIXEDBUMP|PATTERN\s+\S+|ESTCAP\s+\S+|"
                                  rf"XTALK\s+\d+|FREQUENCY\s+\S+|ORIGINAL\s+\S+|{PROPERTY}", option):
                self.reject("net not understood", item)
        self.nets[name] = CONNECTION.findall(match.group(2))
        self.net_layers[name] = layers
        self.routed_layers.update(layers)


def rotate_box(box, orient):
    x0, y0, x1, y1 = box
    if orient in ("N", "FN"):
        return [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
    if orient in ("S", "FS"):
        return [min(-x0, -x1), min(-y0, -y1), max(-x0, -x1), max(-y0, -y1)] if orient == "S" else \
            [min(x0, x1), min(-y0, -y1), max(x0, x1), max(-y0, -y1)]
    if orient in ("E", "W", "FE", "FW"):
        return [min(y0, y1), min(x0, x1), max(y0, y1), max(x0, x1)]
    return box


# Geometry

def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    x, y = component["origin"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def side_of(box, region, reach):
    sides = []
    if box[0] <= region[0] + reach:
        sides.append("west")
    if box[2] >= region[2] - reach:
        sides.append("east")
    if box[1] <= region[1] + reach:
        sides.append("south")
    if box[3] >= region[3] - reach:
        sides.append("north")
    return sides


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# Checks

def check_settings(settings):
    print("Settings")
    check(settings.get("signal_layers") == "Metal1-Metal5",
          f"signals route on Metal1 to Metal5 (signal_layers {settings.get('signal_layers')})")
    width = float(settings["txb_die_width"])
    height = float(settings["txb_die_height"])
    check(abs(width / height - TARGET_ASPECT) <= ASPECT_TOLERANCE,
          f"outline {width} x {height} um is {width / height:.4f}:1, target {TARGET_ASPECT}:1")
    check(float(settings["band_min"]) >= MIN_BAND, f"band of at least {MIN_BAND} um is asked for")
    check(float(settings["bank_channel_min"]) >= MIN_CHANNEL,
          f"bank channel of at least {MIN_CHANNEL} um is asked for")
    pin_edge = float(settings["halo_pin_edge"])
    other_edge = float(settings["halo_other_edge"])
    check(0 < pin_edge <= other_edge, f"macro keep-outs {pin_edge} um (pin edge) and {other_edge} um")
    for level, chains in SCAN_CHAINS.items():
        words = settings.get(f"scan_chains({level})", "").split()
        stitched = sum(int(count) for count in words[1::2])
        expected = len([clock for clock in chains.values() if clock != PARTITION])
        check(stitched == expected, f"{level}: the flow stitches {stitched} chains, {expected} expected")


def check_macros(design, macros, level, halo_pin, halo_other):
    print(f"Macros of {level}")
    counts = {}
    placed = {}
    for name, component in design.components.items():
        master = component["master"]
        if macros.get(master, {}).get("class") != "BLOCK":
            continue
        counts[master] = counts.get(master, 0) + 1
        placed[name] = component
        check(component["status"] == "FIXED", f"{name} is fixed")
        check(component["orient"] in ("N", "FS"), f"{name} is R0 or MX ({component['orient']})")
        box = component_box(component, macros)
        check(covers(design.core, box), f"{name} lies inside the core")
    for master, count in SRAM_COUNTS[level].items():
        check(counts.get(master, 0) == count, f"{count} x {master} ({counts.get(master, 0)} placed)")
    names = sorted(placed)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(component_box(placed[first], macros), component_box(placed[second], macros)):
                fail(f"{first} overlaps {second}")

    # Keep-outs: a blockage ring and no cell inside it
    rings = {}
    for name, component in placed.items():
        box = component_box(component, macros)
        if component["master"] == PARTITION:
            pin_side = "west"
        else:
            pin_side = "north" if component["orient"] == "FS" else "south"
        widths = {side: (halo_pin if side == pin_side else halo_other)
                  for side in ("west", "east", "south", "north")}
        ring = (max(design.core[0], box[0] - widths["west"]), max(design.core[1], box[1] - widths["south"]),
                min(design.core[2], box[2] + widths["east"]), min(design.core[3], box[3] + widths["north"]))
        rings[name] = ring
        check(any(covers(blockage, ring) for blockage in design.blockages),
              f"{name} has its keep-out as a placement blockage")
    intruders = 0
    for name, component in design.components.items():
        if name in placed or component["origin"] is None or component["master"] not in macros:
            continue
        box = component_box(component, macros)
        for macro_name, ring in rings.items():
            if overlaps(box, ring):
                intruders += 1
                if intruders <= 5:
                    print(f"      {name} lies in the keep-out of {macro_name}")
    check(intruders == 0, f"no cell in a macro keep-out ({intruders} found)")
    return placed


def check_bank(design, macros, placed, level):
    """Two rows of bank macros, pin edges facing a channel."""
    bank = [(name, c) for name, c in placed.items() if c["master"] == BANK_MASTER]
    bottom = [c for _, c in bank if c["orient"] == "FS"]
    top = [c for _, c in bank if c["orient"] == "N"]
    if not check(len(bottom) == 2 and len(top) == 2, f"{level}: bank rows MX below and R0 above"):
        return None
    bottom_edge = max(component_box(c, macros)[3] for c in bottom)
    top_edge = min(component_box(c, macros)[1] for c in top)
    check(top_edge - bottom_edge >= MIN_CHANNEL,
          f"{level}: bank channel {top_edge - bottom_edge:.1f} um, at least {MIN_CHANNEL}")
    boxes = [component_box(c, macros) for _, c in bank]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_top_floorplan(design, macros, placed):
    print("Floorplan of txb")
    partition = [c for c in placed.values() if c["master"] == PARTITION]
    if not check(len(partition) == 1, "one upper_bank partition"):
        return None
    partition_box = component_box(partition[0], macros)
    step = 3.78
    check(design.core[2] - partition_box[2] <= step and design.core[3] - partition_box[3] <= step,
          "the partition sits in the northeast corner")
    bank_box = check_bank(design, macros, placed, "txb lower bank")
    if bank_box is None:
        return partition_box, None
    check(design.core[2] - bank_box[2] <= step and bank_box[1] - design.core[1] <= step,
          "the lower bank sits in the southeast corner")
    band = partition_box[1] - bank_box[3]
    check(band >= MIN_BAND, f"band between the banks {band:.1f} um, at least {MIN_BAND}")
    return partition_box, (bank_box[3], partition_box[1])


def check_passthrough(design, macros, band):
    """The pass-through's first stage mid-west, its second in the band."""
    print("Pass-through of txb")
    stages = {1: [], 2: []}
    for name, component in design.components.items():
        match = PASSTHROUGH_STAGE.search(name)
        if match and component["origin"] is not None:
            stages[int(match.group(1))].append(component_box(component, macros))
    for stage, boxes in stages.items():
        check(len(boxes) == PASSTHROUGH_BITS, f"stage {stage}: {len(boxes)} flops, {PASSTHROUGH_BITS} expected")
    core = design.core
    west_limit = core[0] + PASSTHROUGH_WEST_SHARE * (core[2] - core[0])
    middle = (core[1] + core[3]) / 2
    outside = [box for box in stages[1] if box[2] > west_limit or abs((box[1] + box[3]) / 2 - middle) > 150]
    check(not outside, f"stage 1 lies mid-west ({len(outside)} flops outside)")
    if band is not None:
        outside = [box for box in stages[2] if box[1] < band[0] - 1e-3 or box[3] > band[1] + 1e-3]
        check(not outside, f"stage 2 lies in the band ({len(outside)} flops outside)")


def check_utilization(top, partition, macros, netlists):
    print("Utilization")
    sram_area = 0.0
    cell_area = 0.0
    for counts in netlists:
        for master, count in counts.items():
            if master not in macros:
                sys.exit(f"check_floorplan: no LEF for {master}")
            size = macros[master]["size"]
            if master == PARTITION:
                continue
            if macros[master]["class"] == "BLOCK":
                sram_area += count * size[0] * size[1]
            else:
                cell_area += count * size[0] * size[1]
    core_area = area(top.core)
    utilization = (cell_area + sram_area) / core_area
    print(f"      cells {cell_area / 1e6:.3f} mm2, SRAMs {sram_area / 1e6:.3f} mm2, "
          f"core {area(top.core) / 1e6:.3f} mm2")
    check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"synthesized utilization {100 * utilization:.1f} %, target {100 * TARGET_UTILIZATION:.0f} %")

    placed_area = 0.0
    for design in (top, partition):
        for component in design.components.values():
            master = component["master"]
            if master == PARTITION or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            size = macros[master]["size"]
            placed_area += size[0] * size[1]
    placed_utilization = placed_area / core_area
    check(placed_utilization <= PLACED_UTILIZATION_LIMIT,
          f"placed utilization {100 * placed_utilization:.1f} %, at most {100 * PLACED_UTILIZATION_LIMIT:.0f} %")


def check_top_pins(design, band):
    print("Pins of txb")
    die = design.die
    for pattern, side, extent in TOP_PIN_SIDES:
        names = [name for name, pin in design.pins.items()
                 if pin["use"] == "SIGNAL" and re.fullmatch(pattern, name)]
        if not check(names, f"ports {pattern} exist"):
            continue
        wrong = []
        for name in names:
            for layer, box in design.pins[name]["shapes"]:
                sides = side_of(box, die, 0.01)
                inside = True
                if extent == "band" and band is not None:
                    inside = box[1] >= band[0] - 1e-3 and box[3] <= band[1] + 1e-3
                elif extent is not None:
                    if side in ("west", "east"):
                        low, high = die[1] + extent[0] * (die[3] - die[1]), die[1] + extent[1] * (die[3] - die[1])
                        inside = box[1] >= low and box[3] <= high
                    else:
                        low, high = die[0] + extent[0] * (die[2] - die[0]), die[0] + extent[1] * (die[2] - die[0])
                        inside = box[0] >= low and box[2] <= high
                if side not in sides or not inside or layer not in SIGNAL_LAYERS:
                    wrong.append(f"{name} ({layer}, {'/'.join(sides) or 'inside'})")
        where = side + (" in the band" if extent == "band" else " middle" if extent else "")
        check(not wrong, f"{len(names)} ports {pattern} on the {where} edge" +
              (f"; wrong: {', '.join(wrong[:4])}" if wrong else ""))
    signal_ports = [name for name, pin in design.pins.items() if pin["use"] == "SIGNAL"]
    unassigned = [name for name in signal_ports
                  if not any(re.fullmatch(pattern, name) for pattern, _, _ in TOP_PIN_SIDES)]
    check(not unassigned, f"every port belongs to a group ({', '.join(unassigned[:4]) or 'none left'})")


def check_supply_taps(design, partition_box):
    print("Supply taps of txb")
    for net, sides in SUPPLY_TAPS.items():
        pin = design.pins.get(net)
        if not check(pin is not None, f"{net} has pins"):
            continue
        found = {}
        for layer, box in pin["shapes"]:
            check(layer in POWER_LAYERS, f"{net} tap on {layer}")
            for side in side_of(box, design.die, 0.01):
                found[side] = found.get(side, 0) + 1
        check(found == sides, f"{net} taps by edge {found}, expected {sides}")
    pin = design.pins.get("VDD_SW")
    if check(pin is not None and partition_box is not None, "VDD_SW has pins"):
        # A tap runs from the partition's edge to the die edge beside it
        good = []
        for layer, box in pin["shapes"]:
            sides = set(side_of(box, design.die, 0.01))
            along_x = partition_box[0] <= box[0] and box[2] <= partition_box[2]
            along_y = partition_box[1] <= box[1] and box[3] <= partition_box[3]
            if layer in POWER_LAYERS and (("north" in sides and along_x) or ("east" in sides and along_y)):
                good.append(box)
        check(len(good) == SWITCHED_TAPS and len(pin["shapes"]) == SWITCHED_TAPS,
              f"{len(pin['shapes'])} VDD_SW taps, {len(good)} on the die edge beside the partition's north and "
              f"east edges, expected {SWITCHED_TAPS}")


def check_partition_pins(design, lef):
    print("Pins of upper_bank")
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        for layer, box in pin["shapes"]:
            if "west" not in side_of(box, design.die, 0.01) or layer not in SIGNAL_LAYERS:
                wrong.append(name)
    check(not wrong, f"every signal port on the west edge ({', '.join(wrong[:4]) or 'all'})")
    ys = sorted(box[1] for pin in design.pins.values() if pin["use"] == "SIGNAL" for _, box in pin["shapes"])
    spread = (ys[-1] - ys[0]) / (design.die[3] - design.die[1]) if ys else 0
    check(spread >= 0.8, f"ports spread over {100 * spread:.0f} % of the west edge")
    abstract = lef.get(PARTITION)
    if check(abstract is not None, "the partition's abstract has a LEF"):
        for name, pin in abstract["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                check(pin["layers"] == {"TopMetal2"}, f"supply pin {name} on TopMetal2 ({sorted(pin['layers'])})")
            elif not pin["layers"] <= set(SIGNAL_LAYERS):
                fail(f"signal pin {name} on {sorted(pin['layers'])}")


def check_masters(design, level, macros):
    unknown = sorted({c["master"] for c in design.components.values() if c["master"] not in macros})
    return check(not unknown, f"{level}: every cell's master has a LEF ({', '.join(unknown[:4]) or 'none missing'})")


def check_vias(design, level, lef_vias):
    unknown = sorted(design.via_uses - design.vias - lef_vias)
    check(not unknown, f"{level}: the wires use {len(design.via_uses)} vias, each defined in the DEF or LEF "
                       f"({', '.join(unknown[:4]) or 'none undefined'})")


def check_layers(design, level):
    above = sorted(design.routed_layers - set(SIGNAL_LAYERS))
    check(not above, f"{level}: signal wires only on Metal1 to Metal5 ({', '.join(above) or 'none above'})")


class Netlist:
    """Connectivity of a DEF, with pin directions from LEF."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.loads = {}
        self.driver = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                self.pin_net[(component, pin)] = net
                if component == "PIN":
                    drives = design.pins[pin]["direction"] == "INPUT"
                else:
                    master = design.components[component]["master"]
                    drives = macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT"
                if drives:
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.design.components[component]["master"]

    def source(self, net, through):
        """Walk back from a net through cells whose input passes on, to a port or other driver."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            component, pin = driver
            master = self.master(component)
            step = through(master, pin)
            if step is None:
                return driver
            net = self.pin_net.get((component, step))
            if net is None:
                return driver
        return None


def clock_pass(master, pin):
    if REPEATER.match(master):
        return "A"
    if CLOCK_GATE.match(master) and pin == "GCLK":
        return "CLK"
    return None


def buffer_pass(master, pin):
    return "A" if REPEATER.match(master) else None


def enable_source(netlist, net):
    """The port behind a tree of buffers and inverters, if the tree keeps its polarity."""
    inversions = 0
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1] if inversions % 2 == 0 else None
        master = netlist.master(driver[0])
        if not REPEATER.match(master):
            return None
        inversions += master.startswith("sg13g2_inv_")
        net = netlist.pin_net.get((driver[0], "A"))
    return None


def next_on_chain(netlist, net, after_partition):
    """The scan inputs, partition scan input or ports that a net reaches through
    repeaters. Timing repair can move a scan input behind a pair of inverters,
    so inverters count, and only an even number of them reaches a scan input."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if (current, inverted) in seen or current is None:
            continue
        seen.add((current, inverted))
        for component, pin in netlist.loads.get(current, []):
            if component == "PIN":
                if pin.startswith("scan_out") and not inverted:
                    found.append((component, pin))
                continue
            master = netlist.master(component)
            if SCAN_FLOP.match(master) and pin == "SCD":
                if not inverted:
                    found.append((component, pin))
            elif master == PARTITION and pin == "scan_in":
                if not inverted:
                    found.append((component, pin))
            elif master.startswith("sg13g2_inv_"):
                pending.append((netlist.pin_net.get((component, "Y")), not inverted))
            elif REPEATER.match(master) or (after_partition and re.match(r"sg13g2_and2_", master)):
                pending.append((netlist.pin_net.get((component, "X")), inverted))
    return found


def trace_chains(design, macros, level):
    print(f"Scan chains of {level}")
    netlist = Netlist(design, macros)
    scan_flops = {name for name, c in design.components.items() if SCAN_FLOP.match(c["master"])}
    plain_flops = [name for name, c in design.components.items()
                   if FLOP.match(c["master"]) and name not in scan_flops and not SPARE.match(name)]
    spare_flops = [name for name, c in design.components.items() if FLOP.match(c["master"]) and SPARE.match(name)]
    check(not plain_flops, f"{level}: every flop is a scan flop ({len(plain_flops)} plain, "
                           f"{len(spare_flops)} spare flops aside)")
    if level == "txb":
        inputs = sorted((name for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name)),
                        key=lambda name: int(re.search(r"\d+", name).group()))
    else:
        inputs = ["scan_in"] if "scan_in" in design.pins else []
    expected = SCAN_CHAINS[level]
    check(len(inputs) == len(expected), f"{level}: {len(inputs)} scan inputs, {len(expected)} chains expected")

    enable_net = design.pins.get("scan_en", {}).get("net")
    on_chains = set()
    for index, input_name in enumerate(inputs):
        output_name = f"scan_out[{index}]" if level == "txb" else "scan_out"
        net = design.pins[input_name]["net"]
        flops = []
        through_partition = False
        end = None
        after_partition = False
        for _ in range(len(design.components) + 2):
            found = next_on_chain(netlist, net, after_partition)
            if len(found) != 1:
                if len(found) > 1:
                    fail(f"chain {index} branches after {flops[-1] if flops else input_name}")
                break
            component, pin = found[0]
            after_partition = False
            if component == "PIN":
                end = pin
                break
            if pin == "SCD":
                flops.append(component)
                net = netlist.pin_net.get((component, "Q"))
            else:
                through_partition = True
                after_partition = True
                net = netlist.pin_net.get((component, "scan_out"))
            if net is None:
                break
        clock = expected.get(index)
        ok = check(end == output_name, f"chain {index} runs from {input_name} to {end or 'nowhere'}")
        if not ok:
            continue
        if clock == PARTITION:
            check(through_partition and not flops,
                  f"chain {index} passes the partition alone ({len(flops)} top flops)")
            continue
        check(flops, f"chain {index} holds {len(flops)} flops")
        on_chains.update(flops)
        clocks = set()
        for flop in flops:
            source = netlist.source(netlist.pin_net.get((flop, "CLK")), clock_pass)
            clocks.add(source[1] if source and source[0] == "PIN" else "unknown")
        check(clocks == {clock}, f"chain {index} is clocked by {', '.join(sorted(clocks))} alone, {clock} expected")
        if flops:
            check(not SYNCHRONIZER_FIRST_STAGE.search(flops[-1]),
                  f"chain {index} ends on {flops[-1]}, no synchronizer's first stage")
        if enable_net:
            disabled = [flop for flop in flops
                        if enable_source(netlist, netlist.pin_net.get((flop, "SCE"))) != "scan_en"]
            check(not disabled, f"chain {index}: every flop takes scan_en ({len(disabled)} do not)")
    missing = scan_flops - on_chains
    check(not missing, f"{level}: every scan flop is on a chain ({len(missing)} left out)")
    if enable_net:
        gates = [name for name, c in design.components.items() if CLOCK_GATE.match(c["master"])]
        free = [gate for gate in gates
                if enable_source(netlist, netlist.pin_net.get((gate, "SCE"))) not in ("scan_en", "test_mode")]
        check(not free, f"{level}: clock gates take a test enable ({len(free)} of {len(gates)} do not)")


def check_final(design, level):
    """What a routed and filled layout holds beyond the placed one."""
    print(f"Final layout of {level}")
    masters = [component["master"] for component in design.components.values()]
    fillers = sum(1 for master in masters if FILLER.match(master))
    decaps = sum(1 for master in masters if DECAP.match(master))
    check(fillers > 0, f"{level}: {fillers} filler cells")
    check(decaps > 0, f"{level}: {decaps} decap cells")
    unplaced = [name for name, component in design.components.items() if component["origin"] is None]
    check(not unplaced, f"{level}: every cell is placed ({len(unplaced)} unplaced)")
    unrouted = [name for name, connections in design.nets.items()
                if len(connections) > 1 and not design.net_layers[name]]
    check(not unrouted, f"{level}: every net with two or more pins is routed "
                        f"({len(unrouted)} not{', first ' + unrouted[0] if unrouted else ''})")
    unknown = sorted({rule for rule in design.net_rules.values() if rule not in design.rules})
    check(not unknown, f"{level}: {len(design.net_rules)} nets on {len(design.rules)} non-default rules, "
                       f"all defined ({', '.join(unknown) or 'none missing'})")
    special = sorted(set().union(*design.special.values()))
    check(special, f"{level}: supply nets {', '.join(sorted(design.special))} routed on {', '.join(special)}")
    if design.fills:
        print(f"      fill shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(design.fills.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--top", required=True, help="placed or final DEF of txb")
    parser.add_argument("--top-netlist", required=True, help="synthesized netlist of txb")
    parser.add_argument("--partition", required=True, help="placed or final DEF of upper_bank")
    parser.add_argument("--partition-netlist", required=True, help="synthesized netlist of upper_bank")
    parser.add_argument("--final", action="store_true",
                        help="the DEFs are final layouts, routed and filled")
    args = parser.parse_args()

    for path in [args.settings, args.partition_lef, args.top, args.top_netlist, args.partition,
                 args.partition_netlist] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: {path} is missing")

    print(f"Reading {args.settings}")
    settings = read_settings(args.settings)
    macros = read_lef(args.lef + [args.partition_lef])
    print(f"Reading {args.top} and {args.partition}")
    required = REQUIRED_FINAL_DEF if args.final else REQUIRED_DEF
    top = Def(args.top, required)
    partition = Def(args.partition, required)
    netlists = [read_netlist_cells(args.top_netlist), read_netlist_cells(args.partition_netlist)]

    # Stop on a cell without LEF, whose size and pins every later check needs
    if not (check_masters(top, "txb", macros) & check_masters(partition, "upper_bank", macros)):
        sys.exit(f"check_floorplan: {len(failures)} checks failed")

    halo_pin = float(settings["halo_pin_edge"])
    halo_other = float(settings["halo_other_edge"])
    check_settings(settings)
    die = (top.die[2] - top.die[0], top.die[3] - top.die[1])
    check(abs(die[0] - float(settings["txb_die_width"])) < 0.003 and abs(die[1] - float(settings["txb_die_height"])) < 0.003,
          f"txb die {die[0]:.3f} x {die[1]:.3f} um as the settings give")
    placed_top = check_macros(top, macros, "txb", halo_pin, halo_other)
    placed_partition = check_macros(partition, macros, "upper_bank", halo_pin, halo_other)
    layout = check_top_floorplan(top, macros, placed_top)
    partition_box, band = layout if layout else (None, None)
    check_bank(partition, macros, placed_partition, "upper_bank")
    check_passthrough(top, macros, band)
    check_utilization(top, partition, macros, netlists)
    check_top_pins(top, band)
    check_supply_taps(top, partition_box)
    check_partition_pins(partition, macros)
    check_layers(top, "txb")
    check_layers(partition, "upper_bank")
    lef_vias = read_lef_vias(args.lef)
    check_vias(top, "txb", lef_vias)
    check_vias(partition, "upper_bank", lef_vias)
    trace_chains(top, macros, "txb")
    trace_chains(partition, macros, "upper_bank")
    if args.final:
        check_final(top, "txb")
        check_final(partition, "upper_bank")

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
