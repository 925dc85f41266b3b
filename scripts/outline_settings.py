"""Outline settings of a layout (flow/outlines), read from their `set` lines."""

import ast
import re

# The settings that the checks read, each of which must be set exactly once
REQUIRED = ("design_name", "outline_aspect", "outline_rows", "outline_sites", "pin_frame_turn", "pin_layer_map",
            "lane_band_edge", "lane_band_depth_um", "macro_plan", "macro_settings")

# Edges of a layout by the edge of link_tracker's frame that they stand for.
# A turn of 90 degrees counterclockwise brings the frame's west edge south.
EDGE_TURNS = {
    0: {"west": "west", "north": "north", "east": "east", "south": "south"},
    90: {"west": "south", "north": "west", "east": "north", "south": "east"},
}


class OutlineError(Exception):
    pass


class Outline:
    def __init__(self, path):
        self.path = path
        self.values = read_set_lines(path)
        missing = [name for name in REQUIRED if name not in self.values]
        if missing:
            raise OutlineError("%s: no %s" % (path, ", ".join(missing)))
        self.design = self.word("design_name")
        turn = self.number("pin_frame_turn")
        if turn not in EDGE_TURNS:
            raise OutlineError("%s: pin frame turn %g is not planned" % (path, turn))
        self.turn = int(turn)
        self.layer_map = self.pairs("pin_layer_map")
        self.macro_plan = self.word("macro_plan")
        self.macro_settings = {key: parse_number(value, self.path, key)
                               for key, value in self.pairs("macro_settings").items()}

    def word(self, name):
        words = self.values[name].split()
        if len(words) != 1:
            raise OutlineError("%s: %s is not one word" % (self.path, name))
        return words[0]

    def number(self, name):
        return parse_number(self.values[name], self.path, name)

    def pairs(self, name):
        words = self.values[name].split()
        if not words or len(words) % 2:
            raise OutlineError("%s: %s is not a list of pairs" % (self.path, name))
        pairs = {}
        for key, value in zip(words[0::2], words[1::2]):
            if key in pairs:
                raise OutlineError("%s: %s names %s twice" % (self.path, name, key))
            pairs[key] = value
        return pairs

    def macro_setting(self, key):
        if key not in self.macro_settings:
            raise OutlineError("%s: no %s in macro_settings" % (self.path, key))
        return self.macro_settings[key]

    def edge(self, frame_edge):
        return EDGE_TURNS[self.turn][frame_edge]

    def layer(self, frame_layer):
        if frame_layer not in self.layer_map:
            raise OutlineError("%s: pin_layer_map has no %s" % (self.path, frame_layer))
        return self.layer_map[frame_layer]


# Every line is a comment, a blank or a `set` of a word, a braced list (which
# may run over several lines) or an expr of numbers; anything else fails.
def read_set_lines(path):
    values = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if not match:
            raise OutlineError("%s:%d: not a set line: %s" % (path, index, line))
        name, value = match.group(1), match.group(2).strip()
        if value.startswith("{"):
            text = value
            while text.count("{") != text.count("}"):
                if index >= len(lines):
                    raise OutlineError("%s: %s has no closing brace" % (path, name))
                text += "\n" + lines[index]
                index += 1
            if not text.endswith("}") or "{" in text[1:-1] or "}" in text[1:-1]:
                raise OutlineError("%s: %s is not a flat braced list" % (path, name))
            value = " ".join(text[1:-1].split())
        elif value.startswith("["):
            if not re.fullmatch(r"\[expr\s+\{[^{}]*\}\]", value):
                raise OutlineError("%s: %s is not an expr of numbers: %s" % (path, name, value))
        elif len(value.split()) != 1:
            raise OutlineError("%s: %s is not one word: %s" % (path, name, value))
        if name in values:
            raise OutlineError("%s: %s is set twice" % (path, name))
        values[name] = value
    return values


# A number, or [expr {...}] of numbers, + - * / and brackets. A division of two
# integers is refused, because Tcl rounds it down.
def parse_number(value, path, name):
    match = re.fullmatch(r"\[expr\s+\{([^{}]*)\}\]", value.strip())
    text = match.group(1) if match else value.strip()
    try:
        tree = ast.parse(text, mode="eval")
    except SyntaxError:
        raise OutlineError("%s: %s is no number: %s" % (path, name, value))

    def evaluate(node):
        if isinstance(node, ast.Expression):
            return evaluate(node.body)
        if isinstance(node, ast.Constant) and type(node.value) in (int, float):
            return node.value
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.USub, ast.UAdd)):
            operand = evaluate(node.operand)
            return -operand if isinstance(node.op, ast.USub) else operand
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.Div)):
            left, right = evaluate(node.left), evaluate(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            if isinstance(left, int) and isinstance(right, int):
                raise OutlineError("%s: %s divides two integers: %s" % (path, name, value))
            return left / right
        raise OutlineError("%s: %s is no number: %s" % (path, name, value))

    if not match and not re.fullmatch(r"-?[0-9.]+(?:e-?\d+)?", text):
        raise OutlineError("%s: %s is no number: %s" % (path, name, value))
    return float(evaluate(tree))
