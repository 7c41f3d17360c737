import re
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CONSTANTS_PACKAGE = REPOSITORY / "rtl" / "citadelle_pkg.sv"
CODE_PACKAGE = REPOSITORY / "rtl" / "citadelle_code_pkg.sv"

LOCALPARAM = re.compile(
    r"localparam\s+(?P<type>int|logic(?:\s*\[[^\]]*\])?)\s+(?P<name>\w+)\s*(?P<dims>(?:\[[^\]]*\]\s*)*)=\s*(?P<value>[^;]*);",
    re.S)
SIZED = re.compile(r"\d*'([bdh])([0-9a-fA-F_]+)")
NAME = re.compile(r"[A-Za-z_]\w*")


class PackageError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def literal(match):
    base = {"b": 2, "d": 10, "h": 16}[match.group(1)]
    return str(int(match.group(2).replace("_", ""), base))


def clog2(value):
    return max(int(value) - 1, 0).bit_length()


def evaluate(expression, known, name):
    text = SIZED.sub(literal, expression.strip())
    text = re.sub(r"\b\d[\d_]*\b", lambda number: number.group(0).replace("_", ""), text)
    text = text.replace("$clog2(", "clog2(")
    text = NAME.sub(lambda word: word.group(0) if word.group(0) in known or word.group(0) == "clog2"
                    else "?" + word.group(0), text)
    if "?" in text:
        raise PackageError(f"{name}: unknown name in '{expression.strip()}'")
    if not re.fullmatch(r"[\w\s+\-*/()%]*", text):
        raise PackageError(f"{name}: cannot evaluate '{expression.strip()}'")
    text = text.replace("/", "//")
    try:
        return int(eval(text, {"__builtins__": {}, "clog2": clog2}, dict(known)))
    except Exception as error:
        raise PackageError(f"{name}: cannot evaluate '{expression.strip()}' ({error})")


def array_value(text, known, name):
    tokens = re.findall(r"'\{|\{|\}|,|[^,{}']+", text)
    stack = [[]]
    for token in tokens:
        if token in ("'{", "{"):
            stack.append([])
        elif token == "}":
            if len(stack) < 2:
                raise PackageError(f"{name}: unbalanced braces")
            inner = stack.pop()
            stack[-1].append(inner)
        elif token == ",":
            continue
        elif token.strip():
            stack[-1].append(evaluate(token, known, name))
    if len(stack) != 1 or len(stack[0]) != 1:
        raise PackageError(f"{name}: unbalanced braces")
    return stack[0][0]


def dimension_sizes(dims, known, name):
    sizes = []
    for field in re.findall(r"\[([^\]]*)\]", dims):
        if ":" in field:
            high, low = (evaluate(part, known, name) for part in field.split(":"))
            sizes.append(abs(high - low) + 1)
        else:
            sizes.append(evaluate(field, known, name))
    return sizes


def shape_of(value):
    if isinstance(value, list):
        inner = {tuple(shape_of(item)) for item in value}
        if len(inner) != 1:
            raise PackageError("ragged array")
        return [len(value)] + list(inner.pop())
    return []


def read_package(path):
    """Return the package name and its localparams (int or nested lists)."""
    path = Path(path)
    if not path.is_file():
        raise PackageError(f"{path}: no such file")
    text = strip_comments(path.read_text())
    header = re.search(r"\bpackage\s+(\w+)\s*;", text)
    if not header or not re.search(r"\bendpackage\b", text):
        raise PackageError(f"{path}: no package")
    body = text[header.end():text.index("endpackage")]
    body = re.sub(r"\bimport\s+[\w:*]+\s*;", "", body)

    known = {}
    rest = LOCALPARAM.sub("", body).strip()
    if rest:
        raise PackageError(f"{path}: unparsed text '{rest[:60]}'")
    for match in LOCALPARAM.finditer(body):
        name = match.group("name")
        value = match.group("value").strip()
        if value.startswith("'{"):
            value = array_value(value, known, name)
            sizes = dimension_sizes(match.group("dims"), known, name)
            if shape_of(value) != sizes:
                raise PackageError(f"{name}: shape {shape_of(value)} does not match declaration {sizes}")
        else:
            if match.group("dims").strip():
                raise PackageError(f"{name}: array without an assignment pattern")
            value = evaluate(value, known, name)
        known[name] = value
    return header.group(1), known


def constants(path=CONSTANTS_PACKAGE):
    name, values = read_package(path)
    if name != "citadelle_pkg":
        raise PackageError(f"{path}: package {name}, expected citadelle_pkg")
    return values
