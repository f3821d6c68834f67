# ============================================================================
# gate_netlist.py: structural Verilog reader and instance counts
# ============================================================================

import bisect
import collections
import gzip
import re

import kit_cells


class NetlistError(Exception):
    pass


TOKEN_RE = re.compile(r"""\s*(?:
      (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+(\.\d+)?)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<string>"[^"\n]*")
    | (?P<punct>[()\[\]{},;.#:=?+\-*/~&|^!<>@])
    )""", re.VERBOSE)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "wand", "wor", "logic", "parameter", "localparam", "genvar", "defparam"}


class Source:
    def __init__(self, path, text):
        self.path = path
        self.newlines = [match.start() for match in re.finditer("\n", text)]

    def at(self, position):
        return "%s:%d" % (self.path, bisect.bisect_left(self.newlines, position) + 1)


def strip_comments(text):
    # blank them out so that positions and line numbers stay right
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", blank, text, flags=re.S)
    text = re.sub(r"//[^\n]*", blank, text)
    text = re.sub(r"(?m)^[ \t]*`[^\n]*", blank, text)
    return text


def tokenize(text, source):
    tokens = []
    append = tokens.append
    end = 0
    for match in TOKEN_RE.finditer(text):
        if match.start() != end:
            break
        end = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        append((kind, value, match.start(kind)))
    rest = text[end:]
    if rest.strip():
        position = end + len(rest) - len(rest.lstrip())
        raise NetlistError("%s: cannot parse text starting %r" % (source.at(position), rest.strip()[:20]))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = []


def skip_balanced(tokens, index, source):
    # tokens[index] is "("; returns the index after the matching ")"
    depth = 0
    while index < len(tokens):
        kind, value, position = tokens[index]
        if kind == "punct":
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return index + 1
            elif value == ";":
                raise NetlistError("%s: ';' inside parentheses" % source.at(position))
        index += 1
    raise NetlistError("%s: file ends inside parentheses" % source.path)


def skip_statement(tokens, index, source):
    while index < len(tokens):
        if tokens[index][:2] == ("punct", ";"):
            return index + 1
        if tokens[index][:2] in (("name", "endmodule"), ("name", "module")):
            break
        index += 1
    raise NetlistError("%s: statement without ';'" % source.at(tokens[index - 1][2]))


def expect(tokens, index, source, what):
    if index >= len(tokens):
        raise NetlistError("%s: file ends where %s was expected" % (source.path, what))
    return tokens[index]


def parse(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise NetlistError("cannot read %s: %s" % (path, error))
    source = Source(path, text)
    tokens = tokenize(strip_comments(text), source)
    modules = collections.OrderedDict()
    index = 0
    while index < len(tokens):
        kind, value, position = tokens[index]
        if (kind, value) not in (("name", "module"), ("name", "macromodule")):
            raise NetlistError("%s: expected 'module', found %r" % (source.at(position), value))
        kind, name, position = expect(tokens, index + 1, source, "a module name")
        if kind not in ("name", "escaped"):
            raise NetlistError("%s: bad module name %r" % (source.at(position), name))
        if name in modules:
            raise NetlistError("%s: module %s defined twice" % (source.at(position), name))
        module = Module(name)
        modules[name] = module
        index = skip_statement(tokens, index + 2, source)
        while True:
            kind, value, position = expect(tokens, index, source, "endmodule")
            if kind == "name" and value == "endmodule":
                index += 1
                break
            if kind == "name" and (value in DECLARATIONS or value == "assign"):
                index = skip_statement(tokens, index + 1, source)
                continue
            if kind not in ("name", "escaped") or value in ("module", "always", "initial",
                                                            "generate", "function", "task"):
                raise NetlistError("%s: unsupported statement starting %r" % (source.at(position), value))
            index = parse_instances(tokens, index, source, module)
    if not modules:
        raise NetlistError("%s: no module found" % path)
    return modules


def parse_instances(tokens, index, source, module):
    cell, position = tokens[index][1], tokens[index][2]
    index += 1
    if expect(tokens, index, source, "an instance")[:2] == ("punct", "#"):
        if expect(tokens, index + 1, source, "'('")[:2] != ("punct", "("):
            raise NetlistError("%s: '#' not followed by '('" % source.at(position))
        index = skip_balanced(tokens, index + 1, source)
    while True:
        kind, name, position = expect(tokens, index, source, "an instance name")
        if kind not in ("name", "escaped"):
            raise NetlistError("%s: expected an instance name after %s, found %r"
                               % (source.at(position), cell, name))
        index += 1
        if expect(tokens, index, source, "'('")[:2] == ("punct", "["):
            while tokens[index][:2] != ("punct", "]"):
                index += 1
                expect(tokens, index, source, "']'")
            index += 1
        if expect(tokens, index, source, "'('")[:2] != ("punct", "("):
            raise NetlistError("%s: instance %s of %s has no connection list"
                               % (source.at(position), name, cell))
        index = skip_balanced(tokens, index, source)
        module.instances.append((cell, name, position))
        kind, value, end_position = expect(tokens, index, source, "';'")
        if (kind, value) == ("punct", ";"):
            return index + 1
        if (kind, value) != ("punct", ","):
            raise NetlistError("%s: expected ';' after instance %s, found %r"
                               % (source.at(end_position), name, value))
        index += 1


# ----------------------------------------------------------------------------
# Leaf counts through the hierarchy
# ----------------------------------------------------------------------------

def top_modules(modules, top=None):
    if top:
        if top not in modules:
            raise NetlistError("top module %s not found" % top)
        return [top]
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    roots = [name for name in modules if name not in used]
    if not roots:
        raise NetlistError("no top module: every module is instantiated")
    return roots


def leaf_counts(modules, roots):
    memo = {}

    def count(name, stack):
        if name in memo:
            return memo[name]
        if name in stack:
            raise NetlistError("module %s instantiates itself" % name)
        total = collections.Counter()
        for cell, _, _ in modules[name].instances:
            if cell in modules:
                total.update(count(cell, stack + (name,)))
            else:
                total[cell] += 1
        memo[name] = total
        return total

    result = collections.Counter()
    for root in roots:
        result.update(count(root, ()))
    return result


def classify_leaves(counts, cells, lef_macros, hard_macros):
    groups = {"standard": collections.Counter(), "physical": collections.Counter(),
              "macro": collections.Counter(), "unknown": collections.Counter()}
    for cell, number in counts.items():
        if cell in cells:
            groups["standard"][cell] += number
        elif cell in hard_macros:
            groups["macro"][cell] += number
        elif cell in lef_macros and kit_cells.is_physical_only(lef_macros[cell]):
            groups["physical"][cell] += number
        elif cell in lef_macros and lef_macros[cell].cell_class.startswith("BLOCK"):
            groups["macro"][cell] += number
        else:
            groups["unknown"][cell] += number
    return groups


def read_netlist(path, cells, lef_macros, hard_macros, top=None):
    modules = parse(path)
    roots = top_modules(modules, top)
    groups = classify_leaves(leaf_counts(modules, roots), cells, lef_macros, hard_macros)
    if groups["unknown"]:
        names = ", ".join("%s (%d)" % item for item in sorted(groups["unknown"].items()))
        raise NetlistError("%s: cell types in neither the kit nor the macro list: %s" % (path, names))
    return roots, groups
