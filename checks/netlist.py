import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


def platform():
    if "FLOW_HOME" not in os.environ:
        raise ValueError("FLOW_HOME is not set")
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def pin_directions():
    """Pin directions of every cell and macro of the kit, from its LEF files."""
    directions = {}
    for path in glob.glob(os.path.join(platform(), "lef", "*.lef")):
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master, directions[words[1]] = words[1], {}
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].upper()
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    if not directions:
        raise ValueError("no LEF in %s" % platform())
    return directions


class Netlist:
    """The top module of a flat gate-level netlist, with every net resolved to single bits."""

    def __init__(self, path, top="pomelo"):
        with open(path) as source:
            text = COMMENT.sub(" ", source.read())
        start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
        if not start:
            raise ValueError("no module %s in %s" % (top, path))
        end = text.find("endmodule", start.end())
        words = [word[1:] if word.startswith("\\") else word for word in TOKEN.findall(text[start.end():end])]
        self.ports = {}
        self.ranges = {}
        self.instances = []
        alias = {}
        statement = []
        for word in words:
            if word != ";":
                statement.append(word)
                continue
            self._statement(statement, alias)
            statement = []
        self._resolve(alias)

    # STATEMENTS
    def _statement(self, words, alias):
        if not words or words[0] == "(":
            return
        if words[0] in DECLARATIONS:
            width = None
            names = words[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    self.ranges[name] = width
                if words[0] in ("input", "output", "inout"):
                    self.ports[name] = words[0]
            return
        if words[0] == "assign":
            equal = words.index("=")
            left = self._expression(words[1:equal])
            right = self._expression(words[equal + 1:])
            for target, source in zip(left, right):
                alias[target] = source
            return
        master, position = words[0], 1
        if words[position] == "#":
            depth, position = 0, position + 1
            while True:
                depth += {"(": 1, ")": -1}.get(words[position], 0)
                position += 1
                if depth == 0:
                    break
        name = words[position]
        pins = {}
        body = words[position + 2:-1]
        index = 0
        while index < len(body):
            if body[index] != ".":
                index += 1
                continue
            pin = body[index + 1]
            depth, stop = 0, index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[stop], 0)
                stop += 1
                if depth == 0:
                    break
            nets = self._expression(body[index + 3:stop - 1])
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin, bit)] = net
            index = stop
        self.instances.append((master, name, pins))

    def _expression(self, words):
        nets = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == "]":
                    nets.append("%s[%s]" % (word, words[index + 2]))
                    index += 4
                    continue
                high, low = int(words[index + 2]), int(words[index + 4])
                step = -1 if high >= low else 1
                nets.extend("%s[%d]" % (word, bit) for bit in range(high, low + step, step))
                index += 6
                continue
            if "'" in word:
                nets.extend(["'const"] * int(word.split("'")[0]))
                index += 1
                continue
            if word in self.ranges:
                high, low = self.ranges[word]
                step = -1 if high >= low else 1
                nets.extend("%s[%d]" % (word, bit) for bit in range(high, low + step, step))
            else:
                nets.append(word)
            index += 1
        return nets

    def _resolve(self, alias):
        def final(net):
            seen = 0
            while net in alias and seen < 100:
                net, seen = alias[net], seen + 1
            return net

        if alias:
            self.instances = [(master, name, {pin: final(net) for pin, net in pins.items()})
                              for master, name, pins in self.instances]
        self.port_nets = {}
        for port, direction in self.ports.items():
            if port in self.ranges:
                high, low = self.ranges[port]
                bits = ["%s[%d]" % (port, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [port]
            for bit in bits:
                self.port_nets[bit] = (direction, final(bit))

    # CONNECTIVITY
    def connect(self, directions):
        """Driver and loads of every net, with (instance index, pin) or (None, port)."""
        self.driver = {}
        self.loads = {}
        for bit, (direction, net) in self.port_nets.items():
            if direction == "input":
                self.driver[net] = (None, bit)
            else:
                self.loads.setdefault(net, []).append((None, bit))
        for index, (master, _, pins) in enumerate(self.instances):
            kinds = directions.get(master)
            if kinds is None:
                raise ValueError("no LEF for cell %s" % master)
            for pin, net in pins.items():
                kind = kinds.get(pin.split("[")[0], kinds.get(pin))
                if kind is None:
                    raise ValueError("cell %s has no pin %s" % (master, pin))
                if kind == "OUTPUT":
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))

    def outputs(self, index, directions):
        master, _, pins = self.instances[index]
        kinds = directions[master]
        return [(pin, net) for pin, net in pins.items() if kinds.get(pin.split("[")[0]) == "OUTPUT"]

    def inputs(self, index, directions):
        master, _, pins = self.instances[index]
        kinds = directions[master]
        return [(pin, net) for pin, net in pins.items() if kinds.get(pin.split("[")[0]) != "OUTPUT"]


def is_sequential(master):
    return bool(SEQUENTIAL.match(master))
