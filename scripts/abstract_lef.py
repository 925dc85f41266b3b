"""Outline and pins of one macro in an abstract LEF, one statement a line."""


class Abstract:
    def __init__(self, name):
        self.name = name
        self.origin = (0.0, 0.0)
        self.size = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


def read_abstract(path, macro):
    abstract = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                abstract = Abstract(macro) if words[1] == macro else None
            elif abstract is None:
                continue
            elif keyword == "END" and words[1:] == [macro]:
                if abstract.size is None:
                    break
                return abstract
            elif keyword == "SIZE":
                abstract.size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                abstract.origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = Pin(words[1])
            elif keyword == "OBS":
                pin = None
            elif pin is None:
                continue
            elif keyword == "END" and words[1:] == [pin.name]:
                abstract.pins[pin.name] = pin
                pin = None
            elif keyword == "DIRECTION":
                pin.direction = words[1]
            elif keyword == "USE":
                pin.use = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                pin.shapes.append((layer, tuple(float(value) for value in words[1:5])))
    raise SystemExit("no complete MACRO %s in %s" % (macro, path))
