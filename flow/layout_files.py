"""Readers for the settings, LEF, DEF and netlist files of the layout flow."""

import collections
import re


def read_settings(paths):
    """Reads one settings file, or several in turn, a later one's values replacing an earlier one's."""
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 2)
                if len(words) == 3 and words[0] == "set":
                    value = words[2].strip()
                    if value.startswith("{") and value.endswith("}"):
                        value = value[1:-1].split()
                    settings[words[1]] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    kind = None
                    size = None
                elif macro and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    sizes[macro] = size + (kind,)
                    macro = None
    return sizes


def netlist_masters(path):
    """Counts the instances of each cell in a flat structural netlist."""
    counts = collections.Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] += 1
    return counts


class Def:
    def __init__(self, path, with_nets=False):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.rows = []
        self.nets = {}
        self._read(path, with_nets)

    def _read(self, path, with_nets):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in box.groups())
        for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            name, site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((name, site, int(x) / self.units, int(y) / self.units, int(count_x), int(step_x) / self.units))
        self._read_components(self._section(text, "COMPONENTS"))
        self._read_pins(self._section(text, "PINS"))
        if with_nets:
            self._read_nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def _read_components(self, text):
        for entry in text.split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = self._unescape(words[1]), words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    place = (word, int(words[index + 2]) / self.units, int(words[index + 3]) / self.units, words[index + 5])
            self.components[name] = (master, place)

    def _read_pins(self, text):
        for entry in re.split(r"^\s*- ", text, flags=re.M)[1:]:
            words = entry.replace(";", " ").split()
            name = self._unescape(words[0])
            pin = {"direction": None, "layer": None, "place": None}
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    pin["place"] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
            self.pins[name] = pin

    def _read_nets(self, text):
        for entry in re.split(r"^\s*- ", text, flags=re.M)[1:]:
            head = entry.split("+", 1)[0]
            words = head.split()
            name = self._unescape(words[0])
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[name] = [(self._unescape(inst), pin) for inst, pin in terminals]

    @staticmethod
    def _unescape(name):
        return name.replace("\\", "")


def union_area(boxes):
    """Area covered by a list of (lx, ly, ux, uy) boxes."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area

