# DEF sections and statements, as OpenROAD writes them

import re

SECTION = re.compile(r"^(\w+) (\d+) ;\n(.*?)^END \1\n", re.M | re.S)
KEYWORDS = {"NEW", "MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"}
STATEMENT = re.compile(r"^\s*- (\S+)(.*?;)\s*$", re.M | re.S)


def read(path):
    with open(path) as handle:
        return handle.read()


def sections(text):
    """{section name: (start, end, {statement name: statement text})}.

    Statements without a name of their own (BLOCKAGES, for one) are keyed by
    their first word and their place among those with that word."""
    found = {}
    for match in SECTION.finditer(text):
        statements, seen = {}, {}
        for statement in STATEMENT.finditer(match.group(3)):
            name = statement.group(1)
            seen[name] = seen.get(name, 0) + 1
            if seen[name] > 1:
                if match.group(1) in ("NETS", "SPECIALNETS", "COMPONENTS", "PINS", "VIAS"):
                    raise ValueError(f"{match.group(1)} holds {name} twice")
                name = f"{name} {seen[name]}"
            statements[name] = statement.group(0).strip("\n")
        found[match.group(1)] = (match.start(), match.end(), statements)
    return found


def rebuild(name, statements):
    body = "".join(text + "\n" for text in statements.values())
    return f"{name} {len(statements)} ;\n{body}END {name}\n"


def connections(statement):
    """The (instance pin) pairs of a net statement, without its wiring."""
    head = re.split(r"\s\+ ", statement, maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def via_names(statement):
    """Names that a net statement's wiring places as vias."""
    names = set()
    for path in re.split(r"\s(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s", statement)[1:]:
        names |= {word for word in re.findall(r"\)\s+([A-Za-z_]\S*)", path) if word not in KEYWORDS}
    return names
