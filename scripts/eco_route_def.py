"""DEF text split into its VIAS and NETS entries, for the held-net routing stage."""

import re

ESCAPE = re.compile(r"\\(.)")
WIRING = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


class DefError(Exception):
    pass


def def_name(token):
    """Net or via name as the database holds it, without DEF escapes."""
    return ESCAPE.sub(r"\1", token)


class Section:
    """One section of entries: the text before it, its head line, the
    entries in file order and the text from its END line on."""

    def __init__(self, keyword, lines, path):
        head = None
        end = None
        for index, line in enumerate(lines):
            if head is None and line.startswith(keyword + " "):
                head = index
            elif head is not None and line.rstrip() == "END " + keyword:
                end = index
                break
        if head is None or end is None:
            raise DefError(f"{path}: no {keyword} section")
        fields = lines[head].split()
        if len(fields) != 3 or fields[2] != ";" or not fields[1].isdigit():
            raise DefError(f"{path}: {keyword} line not understood: {lines[head].rstrip()}")
        self.keyword = keyword
        self.head = head
        self.end = end
        self.declared = int(fields[1])
        self.names = []
        self.entries = {}
        current = None
        for line in lines[head + 1:end]:
            if line.lstrip().startswith("- "):
                token = line.split()[1]
                current = def_name(token)
                if current in self.entries:
                    raise DefError(f"{path}: {keyword} entry {current} appears twice")
                self.names.append(current)
                self.entries[current] = [line]
            elif current is None:
                raise DefError(f"{path}: line before the first {keyword} entry: {line.rstrip()}")
            else:
                self.entries[current].append(line)
        self.entries = {name: "".join(text) for name, text in self.entries.items()}
        if self.declared != len(self.names):
            raise DefError(f"{path}: {keyword} declares {self.declared} entries and holds {len(self.names)}")


class Def:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="latin-1", newline="") as handle:
            self.lines = handle.read().splitlines(keepends=True)
        self.vias = Section("VIAS", self.lines, path)
        self.nets = Section("NETS", self.lines, path)
        if self.vias.end > self.nets.head:
            raise DefError(f"{path}: VIAS section after NETS")

    def text(self, start, end):
        return "".join(self.lines[start:end])

    def outside(self):
        """Text outside the two sections, in three pieces."""
        return (self.text(0, self.vias.head), self.text(self.vias.end, self.nets.head),
                self.text(self.nets.end, len(self.lines)))


def split_net(entry):
    """Head of a net entry (name, connections and properties) and its wiring."""
    lines = entry.splitlines(keepends=True)
    for index, line in enumerate(lines):
        if WIRING.match(line):
            return "".join(lines[:index]), "".join(lines[index:])
    head = "".join(lines)
    if not head.rstrip().endswith(";"):
        raise DefError(f"net entry without an end: {lines[0].rstrip()}")
    return head.rstrip()[:-1].rstrip() + "\n", ""


def via_names(wiring, known):
    """Names of the vias in VIAS definitions that the wiring uses."""
    return {token for token in wiring.split() if token in known}


def read_names(path):
    """Net names of a list, one a line, with or without DEF escapes."""
    with open(path) as handle:
        names = [def_name(line.strip()) for line in handle if line.strip()]
    if len(set(names)) != len(names):
        raise DefError(f"{path}: a net is listed twice")
    return names
