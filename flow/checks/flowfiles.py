"""Readers for the flow's settings, DEF and LEF files."""
import fnmatch
import glob
import os
import re


def read_settings(path):
    """The plain 'set NAME VALUE' lines of a Tcl settings file, values split into Tcl words."""
    text = open(path).read()
    values = {}
    position = 0
    pattern = re.compile(r"^set (\w+) ", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            raw = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            raw = text[start:end]
            position = end
        values[match.group(1)] = raw
    return values


def words(raw):
    """Tcl words of a braced list without nesting of more than one level."""
    return re.findall(r"\{[^{}]*\}|\S+", raw)


def numbers(raw):
    return [float(word) for word in words(raw)]


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        self.path = path
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA ([^;]*);", text).group(1))]
        self.die = [value / self.dbu for value in (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu, count_y))
        self.components = {}
        section = self._section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.group(1), int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4)
            else:
                status, x, y, orient = "UNPLACED", None, None, None
            self.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
        self.pins = {}
        section = self._section(text, "PINS")
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = block.split()[0]
            use = re.search(r"\+ USE (\w+)", block)
            shapes = []
            for port in re.split(r"\+ PORT", block):
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", port)
                if not place:
                    continue
                px, py = int(place.group(1)), int(place.group(2))
                for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    shapes.append((layer, (px + int(x0)) / self.dbu, (py + int(y0)) / self.dbu,
                                   (px + int(x1)) / self.dbu, (py + int(y1)) / self.dbu))
            self.pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
        self.placement_blockages = []
        self.layer_blockages = []
        section = self._section(text, "BLOCKAGES")
        for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            box = tuple(int(value) / self.dbu for value in match.groups()[2:])
            if match.group(2):
                self.layer_blockages.append((match.group(2), box))
            else:
                self.placement_blockages.append(box)
        self.nets = {}
        section = self._section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", section, re.M):
            self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        self.routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""


def read_lef_sizes(folder):
    """Macro name to (width, height, class) from every LEF in a folder."""
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        text = open(path, errors="replace").read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def matches(name, patterns):
    plain = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns)
