# ==============================================================================
# elaborated.py
# Reader of the elaborated RTL that synthesis writes
# ==============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<ident>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<op><<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||~&|~\||~\^|\^~|<<|>>|\*\*|\+:|-:|[-+*/%<>!~&|^?:;,.=(){}\[\]#@])
""", re.S | re.X)

BINARY = {
    "**": 13,
    "*": 12, "/": 12, "%": 12,
    "+": 11, "-": 11,
    "<<": 10, ">>": 10, "<<<": 10, ">>>": 10,
    "<": 9, "<=": 9, ">": 9, ">=": 9,
    "==": 8, "!=": 8, "===": 8, "!==": 8,
    "&": 7,
    "^": 6, "~^": 6, "^~": 6,
    "|": 5,
    "&&": 4,
    "||": 3,
}
UNARY = {"+", "-", "!", "~", "&", "~&", "|", "~|", "^", "~^", "^~"}
REDUCING = {"!", "&", "~&", "|", "~|", "^", "~^", "^~"}
COMPARING = {"<", "<=", ">", ">=", "==", "!=", "===", "!==", "&&", "||"}
SHIFTING = {"<<", ">>", "<<<", ">>>", "**"}

# Names that synthesis makes up, as against names of the source
MADE_UP = re.compile(r"^(_[0-9]+_|_go_)$|\$")


class ElaboratedError(Exception):
    pass


class Token:
    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line


def tokenize(text, source):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ElaboratedError(f"{source}:{line}: unreadable text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, value, line))
        line += match.group().count("\n")
        position = match.end()
    tokens.append(Token("end", "", line))
    return tokens


# ------------------------------------------------------------------------------
# Expressions
# ------------------------------------------------------------------------------

# Nodes are tuples:
#   ("id", name) ("num", text) ("sel", base, index) ("part", base, msb, lsb)
#   ("ipart", base, start, op, width) ("un", op, x) ("bin", op, a, b)
#   ("tern", c, a, b) ("cat", parts) ("rep", count, cat) ("call", name, args)

def number_value(text):
    if "'" not in text:
        return int(text)
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return None
    return int(digits, base)


def number_width(text):
    if "'" not in text:
        return 32
    size = text.split("'", 1)[0]
    return int(size) if size else 32


def constant(node):
    if node[0] == "num":
        return number_value(node[1])
    if node[0] == "un" and node[1] == "-":
        value = constant(node[2])
        return None if value is None else -value
    if node[0] == "bin" and node[1] in ("+", "-", "*"):
        a, b = constant(node[2]), constant(node[3])
        if a is None or b is None:
            return None
        return {"+": a + b, "-": a - b, "*": a * b}[node[1]]
    return None


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        return self.tokens[self.position + offset]

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def error(self, message, token=None):
        token = token or self.peek()
        raise ElaboratedError(f"{self.source}:{token.line}: {message} (at {token.text!r})")

    def expect(self, text):
        token = self.next()
        if token.text != text or token.kind in ("escaped",):
            self.error(f"expected {text!r}", token)
        return token

    def accept(self, text):
        token = self.peek()
        if token.text == text and token.kind not in ("escaped",):
            self.position += 1
            return True
        return False

    def name(self):
        token = self.next()
        if token.kind not in ("ident", "escaped"):
            self.error("expected a name", token)
        return token.text

    # Operators below the floor end the operand. The conditional operator
    # stands at 2 and groups to the right, as ** does.
    def expression(self, floor=0):
        left = self.unary()
        while True:
            token = self.peek()
            if token.kind != "op":
                return left
            if token.text == "?":
                if floor > 2:
                    return left
                self.next()
                middle = self.expression(0)
                self.expect(":")
                right = self.expression(2)
                left = ("tern", left, middle, right)
                continue
            precedence = BINARY.get(token.text)
            if precedence is None or precedence < floor:
                return left
            self.next()
            right = self.expression(precedence if token.text == "**" else precedence + 1)
            left = ("bin", token.text, left, right)

    def unary(self):
        token = self.peek()
        if token.kind == "op" and token.text in UNARY:
            self.next()
            return ("un", token.text, self.unary())
        return self.primary()

    def primary(self):
        token = self.next()
        if token.kind == "number":
            node = ("num", token.text)
        elif token.kind in ("ident", "escaped"):
            if token.kind == "ident" and token.text.startswith("$"):
                self.expect("(")
                arguments = [self.expression()]
                while self.accept(","):
                    arguments.append(self.expression())
                self.expect(")")
                return ("call", token.text, arguments)
            node = ("id", token.text)
        elif token.text == "(" and token.kind == "op":
            node = self.expression()
            self.expect(")")
        elif token.text == "{" and token.kind == "op":
            first = self.expression()
            if self.peek().text == "{":
                self.next()
                parts = [self.expression()]
                while self.accept(","):
                    parts.append(self.expression())
                self.expect("}")
                self.expect("}")
                return ("rep", first, ("cat", parts))
            parts = [first]
            while self.accept(","):
                parts.append(self.expression())
            self.expect("}")
            return ("cat", parts)
        else:
            self.error("expected an operand", token)
        while self.peek().text == "[" and self.peek().kind == "op":
            self.next()
            first = self.expression()
            if self.accept(":"):
                second = self.expression()
                node = ("part", node, first, second)
            elif self.peek().text in ("+:", "-:"):
                op = self.next().text
                width = self.expression()
                node = ("ipart", node, first, op, width)
            else:
                node = ("sel", node, first)
            self.expect("]")
        return node

    # --------------------------------------------------------------------------
    # Statements
    # --------------------------------------------------------------------------

    def statement(self):
        token = self.peek()
        if token.text == "begin":
            self.next()
            body = []
            while not self.accept("end"):
                body.append(self.statement())
            return ("block", body)
        if token.text == "if":
            self.next()
            self.expect("(")
            condition = self.expression()
            self.expect(")")
            then = self.statement()
            otherwise = ("block", [])
            if self.accept("else"):
                otherwise = self.statement()
            return ("if", condition, then, otherwise)
        if token.text == "case":
            self.next()
            self.expect("(")
            subject = self.expression()
            self.expect(")")
            items = []
            while not self.accept("endcase"):
                if self.accept("default"):
                    self.accept(":")
                    labels = None
                else:
                    labels = [self.expression()]
                    while self.accept(","):
                        labels.append(self.expression())
                    self.expect(":")
                items.append((labels, self.statement()))
            return ("case", subject, items)
        if token.text == ";":
            self.next()
            return ("block", [])
        target = self.primary()
        operator = self.next()
        if operator.text not in ("<=", "="):
            self.error("expected an assignment", operator)
        value = self.expression()
        self.expect(";")
        return ("assign", operator.text, target, value)


# ------------------------------------------------------------------------------
# Modules
# ------------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.decls = {}
        self.assigns = {}
        self.combs = {}
        self.instances = []
        self.sequential = []


def declaration_range(parser):
    if not parser.accept("["):
        return 0, 0
    msb = constant(parser.expression())
    parser.expect(":")
    lsb = constant(parser.expression())
    parser.expect("]")
    if msb is None or lsb is None:
        parser.error("range that is not a constant")
    return msb, lsb


def read_module(parser):
    module = Module(parser.name())
    parser.expect("(")
    if not parser.accept(")"):
        module.ports.append(parser.name())
        while parser.accept(","):
            module.ports.append(parser.name())
        parser.expect(")")
    parser.expect(";")

    while True:
        token = parser.peek()
        word = token.text if token.kind == "ident" else None
        if word == "endmodule":
            parser.next()
            return module
        if word in ("input", "output", "inout", "reg", "wire"):
            parser.next()
            signed = parser.accept("signed")
            ranged = parser.peek().text == "["
            msb, lsb = declaration_range(parser)
            while True:
                name = parser.name()
                entry = module.decls.setdefault(name, {"msb": msb, "lsb": lsb, "signed": signed,
                                                       "vector": ranged, "kinds": []})
                entry["kinds"].append(word)
                if ranged:
                    entry.update(msb=msb, lsb=lsb, vector=True)
                if parser.accept("="):
                    parser.expression()
                if not parser.accept(","):
                    break
            parser.expect(";")
        elif word == "assign":
            parser.next()
            target = parser.primary()
            parser.expect("=")
            value = parser.expression()
            parser.expect(";")
            if target[0] != "id":
                parser.error("assignment to part of a wire")
            module.assigns[target[1]] = value
        elif word == "initial":
            parser.next()
            parser.statement()
        elif word == "always":
            parser.next()
            parser.expect("@")
            if parser.accept("*"):
                body = parser.statement()
                for name in assigned_names(body):
                    module.combs[name] = body
                continue
            parser.expect("(")
            events = []
            while True:
                edge = parser.next().text
                if edge not in ("posedge", "negedge"):
                    parser.error("expected an edge")
                events.append((edge, parser.name()))
                if not (parser.accept(",") or parser.accept("or")):
                    break
            parser.expect(")")
            module.sequential.append((events, parser.statement(), token.line))
        elif token.kind in ("ident", "escaped"):
            cell = parser.name()
            if parser.accept("#"):
                parser.expect("(")
                depth = 1
                while depth:
                    text = parser.next().text
                    depth += {"(": 1, ")": -1}.get(text, 0)
            instance = parser.name()
            parser.expect("(")
            pins = {}
            if not parser.accept(")"):
                while True:
                    parser.expect(".")
                    pin = parser.name()
                    parser.expect("(")
                    pins[pin] = None if parser.peek().text == ")" else parser.expression()
                    parser.expect(")")
                    if not parser.accept(","):
                        break
                parser.expect(")")
            parser.expect(";")
            module.instances.append({"cell": cell, "name": instance, "pins": pins})
        else:
            parser.error("unparsed module item")


def assigned_names(statement):
    kind = statement[0]
    if kind == "block":
        return [name for item in statement[1] for name in assigned_names(item)]
    if kind == "if":
        return assigned_names(statement[2]) + assigned_names(statement[3])
    if kind == "case":
        return [name for _, body in statement[2] for name in assigned_names(body)]
    target = statement[2]
    while target[0] in ("sel", "part", "ipart"):
        target = target[1]
    if target[0] != "id":
        raise ElaboratedError(f"assignment to {target[0]}")
    return [target[1]]


def read_design(path):
    try:
        text = open(path).read()
    except OSError:
        raise ElaboratedError(f"{path} is missing")
    parser = Parser(tokenize(text, path), path)
    modules = {}
    while parser.peek().kind != "end":
        parser.expect("module")
        module = read_module(parser)
        modules[module.name] = module
    return modules


# ------------------------------------------------------------------------------
# Printing and widths
# ------------------------------------------------------------------------------

def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def render(node, name=escape):
    kind = node[0]
    if kind == "id":
        return name(node[1])
    if kind == "num":
        return node[1]
    if kind == "sel":
        return f"{render(node[1], name)}[{render(node[2], name)}]"
    if kind == "part":
        return f"{render(node[1], name)}[{render(node[2], name)}:{render(node[3], name)}]"
    if kind == "ipart":
        return f"{render(node[1], name)}[{render(node[2], name)} {node[3]} {render(node[4], name)}]"
    if kind == "un":
        inner = render(node[2], name)
        if node[2][0] in ("id", "num", "sel", "part", "cat", "call"):
            return f"{node[1]}{inner}"
        return f"{node[1]}({inner})"
    if kind == "bin":
        return f"({render(node[2], name)} {node[1]} {render(node[3], name)})"
    if kind == "tern":
        return f"({render(node[1], name)} ? {render(node[2], name)} : {render(node[3], name)})"
    if kind == "cat":
        return "{" + ", ".join(render(part, name) for part in node[1]) + "}"
    if kind == "rep":
        return "{" + render(node[1], name) + render(node[2], name) + "}"
    if kind == "call":
        return node[1] + "(" + ", ".join(render(part, name) for part in node[2]) + ")"
    raise ElaboratedError(f"cannot print {kind}")


def width(node, module):
    kind = node[0]
    if kind == "id":
        decl = module.decls.get(node[1])
        return None if decl is None else abs(decl["msb"] - decl["lsb"]) + 1
    if kind == "num":
        return number_width(node[1])
    if kind == "sel":
        return 1
    if kind == "part":
        msb, lsb = constant(node[2]), constant(node[3])
        return None if msb is None or lsb is None else abs(msb - lsb) + 1
    if kind == "ipart":
        return constant(node[4])
    if kind == "un":
        return 1 if node[1] in REDUCING else width(node[2], module)
    if kind == "bin":
        if node[1] in COMPARING:
            return 1
        if node[1] in SHIFTING:
            return width(node[2], module)
        a, b = width(node[2], module), width(node[3], module)
        return None if a is None or b is None else max(a, b)
    if kind == "tern":
        a, b = width(node[2], module), width(node[3], module)
        return None if a is None or b is None else max(a, b)
    if kind == "cat":
        widths = [width(part, module) for part in node[1]]
        return None if None in widths else sum(widths)
    if kind == "rep":
        count, inner = constant(node[1]), width(node[2], module)
        return None if count is None or inner is None else count * inner
    if kind == "call" and node[1] in ("$signed", "$unsigned"):
        return width(node[2][0], module)
    return None

