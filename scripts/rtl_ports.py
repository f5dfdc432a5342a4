"""Signal ports of a SystemVerilog module with an ANSI header, one name per bit."""

import re

DIRECTIONS = ("input", "output", "inout")
KEYWORDS = {"logic", "wire", "reg", "bit", "signed", "unsigned", "var", "tri"}


class PortError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise PortError("unbalanced parentheses in the module header")


def port_list(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not match:
        raise PortError(f"no module {top}")
    position = match.end()
    parameters = re.match(r"\s*#\s*\(", text[position:])
    if parameters:
        position = closing_paren(text, position + parameters.end() - 1) + 1
    opening = re.match(r"\s*\(", text[position:])
    if not opening:
        raise PortError(f"module {top} has no port list")
    start = position + opening.end() - 1
    return text[start + 1:closing_paren(text, start)]


def ports(path, top):
    """{bit name: direction}, with buses split into name[index]."""
    body = port_list(strip_comments(open(path).read()), top)
    found = {}
    direction = None
    width = None
    for item in (part.strip() for part in body.split(",")):
        if not item:
            continue
        words = item.split()
        if words[0] in DIRECTIONS:
            direction = words[0]
            width = None
            item = item[len(words[0]):]
        elif direction is None:
            raise PortError(f"port '{item}' has no direction")
        ranges = re.findall(r"\[([^\]]*)\]", item)
        names = [word for word in re.sub(r"\[[^\]]*\]", " ", item).split() if word not in KEYWORDS]
        if len(names) != 1 or not re.fullmatch(r"[A-Za-z_]\w*", names[0]):
            raise PortError(f"cannot read the port declaration '{item.strip()}'")
        if len(ranges) > 1:
            raise PortError(f"port {names[0]} has more than one dimension")
        if ranges:
            bounds = re.fullmatch(r"\s*(\d+)\s*:\s*(\d+)\s*", ranges[0])
            if not bounds:
                raise PortError(f"port {names[0]} has the range [{ranges[0]}], which is not two numbers")
            width = (int(bounds.group(1)), int(bounds.group(2)))
        elif words[0] in DIRECTIONS:
            width = None
        name = names[0]
        if width is None:
            found[name] = direction
        else:
            low, high = min(width), max(width)
            for bit in range(low, high + 1):
                found[f"{name}[{bit}]"] = direction
    if not found:
        raise PortError(f"module {top} has no ports")
    return found


def bus_name(bit):
    """tx_in_tdata[3] -> tx_in_tdata; a scalar keeps its name."""
    return re.sub(r"\[\d+\]$", "", bit)
