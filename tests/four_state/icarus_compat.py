# ============================================================================
# icarus_compat.py
# Rewrites RTL copies into a form Icarus can elaborate
# ============================================================================
"""Icarus Verilog 13 rejects a variable select on any but the last selected
dimension of a packed array or packed struct, and unpacked array parameters.
The copies hold each such variable as one flat vector of the same width and
turn every select on it into an indexed part-select at the same bit offset.
An unpacked array parameter becomes a variable plus a constant function for
the parameters that read it. Comments are blanked and line breaks kept, so
messages point at the source lines, and any construct outside this subset
stops the rewrite with an error.
"""

import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
KEYWORDS = {"input", "output", "inout", "logic", "wire", "reg", "bit", "signed", "unsigned",
            "const", "var", "automatic", "static", "function", "task", "localparam", "parameter"}


class RewriteError(Exception):
    pass


# ==== Text helpers ============================================================
def blank_comments(text):
    out = []
    index = 0
    while index < len(text):
        if text.startswith("//", index):
            end = text.find("\n", index)
            end = len(text) if end < 0 else end
            out.append(" " * (end - index))
            index = end
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise RewriteError("unterminated block comment")
            end += 2
            out.append("".join(c if c == "\n" else " " for c in text[index:end]))
            index = end
        elif text[index] == '"':
            end = index + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            out.append(text[index:end + 1])
            index = end + 1
        else:
            out.append(text[index])
            index += 1
    return "".join(out)


def matching(text, start, open_char="[", close_char="]"):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == open_char:
            depth += 1
        elif text[index] == close_char:
            depth -= 1
            if depth == 0:
                return index
    raise RewriteError(f"no closing {close_char} after offset {start}")


def split_top(text, separators):
    """Split at the first top-level separator, longest separators first."""
    depth = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif depth == 0:
            for separator in separators:
                if text.startswith(separator, index):
                    # A ':' that belongs to '+:' or '-:' is not a range
                    if separator == ":" and index > 0 and text[index - 1] in "+-":
                        continue
                    return text[:index], separator, text[index + len(separator):]
        index += 1
    return text, None, None


def simplify(expression):
    """Fold an expression to an integer when it holds only numbers."""
    if re.fullmatch(r"[\d\s()+\-*]+", expression):
        try:
            return str(eval(expression))
        except (SyntaxError, ZeroDivisionError):
            pass
    return f"({expression})"


def product(terms):
    return simplify("*".join(f"({term})" for term in terms)) if terms else "1"


# ==== Types ===================================================================
class Dimension:
    def __init__(self, text):
        left, separator, right = split_top(text.strip(), [":"])
        if separator is None:
            raise RewriteError(f"packed dimension [{text}] has no range")
        self.left = left.strip()
        self.right = right.strip()
        if re.fullmatch(r"\d+", self.right) and re.fullmatch(r"\d+", self.left):
            self.descending = int(self.left) >= int(self.right)
        elif self.right == "0":
            self.descending = True
        elif self.left == "0":
            self.descending = False
        else:
            raise RewriteError(f"direction of [{text}] unknown")

    @property
    def width(self):
        if self.descending:
            return simplify(f"({self.left}) - ({self.right}) + 1")
        return simplify(f"({self.right}) - ({self.left}) + 1")

    def offset(self, index):
        """Element offset of an index from the right end."""
        if self.descending:
            return simplify(f"({index}) - ({self.right})")
        return simplify(f"({self.right}) - ({index})")


class Struct:
    def __init__(self, name, body):
        self.name = name
        self.members = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.fullmatch(r"(logic|bit|[A-Za-z_]\w*)\s*((?:\[[^\[\]]*\]\s*)*)([A-Za-z_]\w*)", statement)
            if not match or "signed" in statement:
                raise RewriteError(f"struct {name} member '{statement}' not handled")
            kind, dims, member = match.groups()
            self.members.append((member, kind, [Dimension(d) for d in re.findall(r"\[([^\[\]]*)\]", dims)]))

    def member_width(self, kind, dims, structs):
        base = "1" if kind in ("logic", "bit") else f"$bits({kind})"
        if kind not in ("logic", "bit") and kind not in structs:
            raise RewriteError(f"struct {self.name} member type {kind} not handled")
        return product([base] + [d.width for d in dims])

    def member(self, name, structs):
        for position, (member, kind, dims) in enumerate(self.members):
            if member == name:
                later = [self.member_width(k, d, structs) for _, k, d in self.members[position + 1:]]
                offset = simplify(" + ".join(f"({w})" for w in later)) if later else "0"
                return offset, kind, dims
        raise RewriteError(f"struct {self.name} has no member {name}")


class Flat:
    """A declaration that the copy holds as one vector."""

    def __init__(self, kind, packed, unpacked, structs):
        self.kind = kind
        self.packed = packed
        self.unpacked = unpacked
        self.struct = structs.get(kind)
        self.base = f"$bits({kind})" if self.struct else "1"

    def key(self):
        return (self.kind, tuple((d.left, d.right) for d in self.packed), self.unpacked)

    def total(self):
        return product([self.base] + [d.width for d in self.packed])


# ==== Rewriter ================================================================
class Rewriter:
    def __init__(self, text, path):
        self.path = path
        self.text = blank_comments(text)
        self.structs = {}
        for match in re.finditer(r"typedef\s+struct\s+packed\s*\{([^}]*)\}\s*([A-Za-z_]\w*)\s*;", self.text):
            self.structs[match.group(2)] = Struct(match.group(2), match.group(1))
        self.changes = 0

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    # ---- Scopes and declarations --------------------------------------------
    def scopes(self):
        """Module bodies and function bodies, innermost last."""
        spans = []
        for keyword, closing in (("module", "endmodule"), ("function", "endfunction")):
            for match in re.finditer(rf"\b{keyword}\b", self.text):
                end = re.compile(rf"\b{closing}\b").search(self.text, match.end())
                if not end:
                    raise RewriteError(f"{keyword} without {closing}")
                spans.append((match.start(), end.end(), keyword))
        return spans

    def declarations(self):
        """Flat declarations, as (start, end, text, name, scope span, Flat)."""
        type_names = "|".join(["logic", "wire", "reg", "bit"] + list(self.structs))
        pattern = re.compile(
            rf"\b({type_names})\b(\s+signed)?\s*((?:\[[^\[\]]*\]\s*)*)([A-Za-z_]\w*)")
        found = []
        typedefs = [(m.start(), m.end()) for m in re.finditer(r"typedef\s+struct\s+packed\s*\{[^}]*\}", self.text)]
        for match in pattern.finditer(self.text):
            kind, signed, dims, name = match.groups()
            if any(start <= match.start() < end for start, end in typedefs):
                continue
            if name in KEYWORDS or name in self.structs:
                continue
            before = self.text[:match.start()].rstrip()
            if before.endswith("typedef") or before.endswith("'"):
                continue
            packed = [Dimension(d) for d in re.findall(r"\[([^\[\]]*)\]", dims)]
            if not (kind in self.structs or len(packed) >= 2):
                continue
            # Further names of the same statement share the type
            names = [(name, match.start(4))]
            position = match.end(4)
            while True:
                tail = re.match(r"\s*((?:\[[^\[\]]*\]\s*)*)(=[^,;()]*)?,\s*([A-Za-z_]\w*)\s*(?=[\[,;=)])", self.text[position:])
                if not tail or tail.group(3) in KEYWORDS:
                    break
                names.append((tail.group(3), position + tail.start(3)))
                position += tail.end(3)
            flat_text = f"logic{signed or ''} [{Flat(kind, packed, (), self.structs).total()}-1:0] "
            found.append(("type", match.start(), match.start(4), flat_text))
            for declared, start in names:
                unpacked = re.match(r"\s*((?:\[[^\[\]]*\]\s*)*)", self.text[start + len(declared):]).group(1)
                flat = Flat(kind, packed, unpacked.strip(), self.structs)
                found.append(("name", start, start + len(declared) + len(unpacked), declared, flat))
        return found

    # ---- Selects ------------------------------------------------------------
    def select_chain(self, start):
        """Parse [..] and .member selects from start, as (end, items)."""
        items = []
        position = start
        while True:
            skip = re.match(r"\s*", self.text[position:]).end()
            following = position + skip
            if following < len(self.text) and self.text[following] == "[":
                close = matching(self.text, following)
                items.append(("select", following + 1, close))
                position = close + 1
            elif following < len(self.text) and self.text[following] == "." and \
                    IDENTIFIER.match(self.text, following + 1) and \
                    not self.text.startswith("..", following):
                member = IDENTIFIER.match(self.text, following + 1)
                items.append(("member", member.group(0)))
                position = member.end()
            else:
                return position, items

    def flatten_use(self, name, flat, items, scope_names):
        """Return text of a use of a flat variable with its selects."""
        selects = list(items)
        kept = []
        unpacked_count = len(re.findall(r"\[", flat.unpacked))
        for _ in range(unpacked_count):
            if not selects or selects[0][0] != "select":
                return None
            item = selects.pop(0)
            kept.append("[" + self.rewrite_span(item[1], item[2], scope_names) + "]")
        if not selects:
            return name + "".join(kept)

        # Walk the packed dimensions, then struct members
        dims = list(flat.packed)
        base = flat.base
        struct = flat.struct
        offset = "0"
        width = flat.total()
        while selects:
            item = selects[0]
            if item[0] == "member":
                if dims or struct is None:
                    break
                member_offset, kind, member_dims = struct.member(item[1], self.structs)
                offset = simplify(f"{offset} + {member_offset}")
                struct = self.structs.get(kind)
                base = f"$bits({kind})" if struct else "1"
                dims = list(member_dims)
                width = product([base] + [d.width for d in dims])
                selects.pop(0)
                continue
            if not dims and struct is None:
                break
            if not dims:
                # A select on a whole struct treats it as a vector
                dims = [Dimension(f"{base} - 1:0")]
                base = "1"
                struct = None
            dimension = dims.pop(0)
            stride = product([base] + [d.width for d in dims])
            content = self.rewrite_span(item[1], item[2], scope_names)
            left, separator, right = split_top(content, ["+:", "-:", ":"])
            if separator is None:
                low = dimension.offset(left)
                count = "1"
            elif separator == "+:":
                count = right
                low = dimension.offset(left if dimension.descending else f"({left}) + ({right}) - 1")
            elif separator == "-:":
                count = right
                low = dimension.offset(f"({left}) - ({right}) + 1" if dimension.descending else left)
            else:
                count = simplify(f"({left}) - ({right}) + 1" if dimension.descending else f"({right}) - ({left}) + 1")
                low = dimension.offset(right)
            offset = simplify(f"{offset} + ({low}) * {stride}")
            width = product([count, stride])
            selects.pop(0)
            if separator is not None:
                # A range ends the chain; a later select would need a new base
                if selects:
                    raise RewriteError(f"select after a range on {name}")
                dims = []
                struct = None
        if selects:
            raise RewriteError(f"select on {name} not handled")
        self.changes += 1
        return f"{name}{''.join(kept)}[{offset} +: {width}]"

    # ---- Driver -------------------------------------------------------------
    def rewrite_span(self, start, end, scope_names):
        out = []
        position = start
        while position < end:
            match = IDENTIFIER.search(self.text, position, end)
            if not match:
                out.append(self.text[position:end])
                break
            out.append(self.text[position:match.start()])
            word = match.group(0)
            previous = self.text[:match.start()].rstrip()[-1:] if match.start() else ""
            event = self.events.get(match.start())
            if event and event[0] == "type":
                out.append(event[3])
                position = event[2]
                continue
            if event and event[0] == "name":
                out.append(self.text[match.start():event[2]])
                position = event[2]
                continue
            flat = self.lookup(word, match.start())
            if flat is None or previous in (".", "'", "`") or \
                    (match.start() > 0 and self.text[match.start() - 1] in "'$"):
                out.append(word)
                position = match.end()
                continue
            chain_end, items = self.select_chain(match.end())
            text = self.flatten_use(word, flat, items, scope_names)
            if text is None:
                raise RewriteError(f"line {self.line(match.start())}: use of {word} not handled")
            out.append(text)
            position = chain_end
        return "".join(out)

    def lookup(self, name, offset):
        best = None
        for (start, end, _), names in self.scope_tables:
            if start <= offset < end and name in names:
                if best is None or start > best[0]:
                    best = (start, names[name])
        return best[1] if best else None

    def run(self):
        spans = self.scopes()
        tables = {span: {} for span in spans}
        self.events = {}
        for event in self.declarations():
            self.events[event[1]] = event
            if event[0] != "name":
                continue
            _, start, _, name, flat = event
            owners = [span for span in spans if span[0] <= start < span[1]]
            if not owners:
                raise RewriteError(f"line {self.line(start)}: {name} outside any module")
            owner = max(owners, key=lambda span: span[0])
            # A function's own name and ports sit between 'function' and ';'
            previous = tables[owner].get(name)
            if previous and previous.key() != flat.key():
                raise RewriteError(f"line {self.line(start)}: {name} declared twice with different types")
            tables[owner][name] = flat
        self.scope_tables = list(tables.items())
        return self.rewrite_span(0, len(self.text), None)


# ==== Unpacked array parameters ===============================================
ARRAY_PARAMETER = re.compile(
    r"localparam\s+(int|logic\s*\[[^\]]+\])\s+(\w+)\s*\[(\d+)\]\s*=\s*'\{([^}]*)\}\s*;")


def rewrite_parameters(text):
    names = []

    def declaration(match):
        kind, name, size, values = match.group(1), match.group(2), int(match.group(3)), match.group(4)
        items = [value.strip() for value in values.split(",")]
        if len(items) != size:
            raise RewriteError(f"parameter {name} has {len(items)} values for {size} entries")
        cases = " ".join(f"{index}: return {value};" for index, value in enumerate(items))
        names.append(name)
        return (f"{kind} {name} [{size}] = '{{{values}}}; "
                f"function automatic {kind} {name}__const(input int index); "
                f"case (index) {cases} default: return '0; endcase endfunction")

    text = ARRAY_PARAMETER.sub(declaration, text)
    lines = text.split("\n")
    for number, line in enumerate(lines):
        if re.match(r"\s*(localparam|parameter)\b", line):
            for name in names:
                line = re.sub(rf"\b{name}\[([^\]]+)\]", rf"{name}__const(\1)", line)
            lines[number] = line
    return "\n".join(lines), len(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("sources", nargs="+", type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for source in arguments.sources:
        try:
            rewriter = Rewriter(source.read_text(), source)
            text = rewriter.run()
            text, parameters = rewrite_parameters(text)
        except RewriteError as error:
            print(f"{source}: {error}", file=sys.stderr)
            return 1
        # The note goes on the blanked first line, so that line numbers stay
        lines = text.split("\n")
        if lines[0].strip():
            print(f"{source}: first line is not a comment", file=sys.stderr)
            return 1
        lines[0] = f"// Generated by icarus_compat.py from {source}"
        (arguments.out / source.name).write_text("\n".join(lines))
        if rewriter.changes or parameters:
            print(f"{source.name}: {rewriter.changes} selects flattened, {parameters} array parameters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
