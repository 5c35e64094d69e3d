# ----------------------------------------------------------------------------
# clock_tree_move.py   moves one clock pin to another clock net
# ----------------------------------------------------------------------------

import re
import sys

FLOP = re.compile(r"\$_S?DFF")
TERM = re.compile(r"\( (\S+) (\S+) \)")
TREE = re.compile(r"^clknet_(?:leaf_)?[0-9]+_(.+)$")


def statements(text):
    start = re.search(r"^NETS [0-9]+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit(f"no NETS section in {sys.argv[2]}")
    nets = {}
    for match in re.finditer(r"- (\S+) ([^;]*);", text[start.end():end.start()]):
        nets[match.group(1)] = (start.end() + match.start(), start.end() + match.end())
    return nets


def terms(text, span):
    return TERM.findall(text[span[0]:span[1]])


def flop_pins(text, span):
    return [term for term in terms(text, span) if term[1] == "CLK" and FLOP.search(term[0])]


def move(text, nets, pin, source, target):
    token = f"( {pin[0]} {pin[1]} )"
    edits = []
    statement = text[nets[source][0]:nets[source][1]]
    edits.append((nets[source], re.sub(re.escape(token) + r"\s*", "", statement, count=1)))
    statement = text[nets[target][0]:nets[target][1]]
    driver = TERM.search(statement)
    edits.append((nets[target], statement[:driver.end()] + " " + token + statement[driver.end():]))
    for (begin, end), replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    return text


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("sram", "flop"):
        sys.exit("usage: clock_tree_move.py sram|flop layout.def moved.def [sram instance]")
    kind, source_def, target_def = sys.argv[1:4]
    instance = sys.argv[4] if len(sys.argv) == 5 else None
    text = open(source_def).read()
    nets = statements(text)

    # An SRAM's A_CLK onto a leaf net of flops in the same subtree
    if kind == "sram":
        found = [(name, term) for name, span in nets.items() for term in terms(text, span)
                 if term[1] == "A_CLK" and term[0].endswith("u_macro")
                 and (instance is None or term[0] == instance)]
        if not found:
            sys.exit(f"no SRAM clock pin {instance or ''} in {source_def}")
        source, pin = found[0]
        tree = TREE.match(source)
        candidates = [name for name, span in nets.items()
                      if name != source and name.startswith("clknet_") and flop_pins(text, span)
                      and len(terms(text, span)) <= 8]
        same = [name for name in candidates if tree and TREE.match(name)
                and TREE.match(name).group(1) == tree.group(1)]
        if not candidates:
            sys.exit(f"no leaf net of flops with room in {source_def}")
        target = (same or candidates)[0]

    # A flop of clk's ungated clusters onto the net of the root buffer
    else:
        target = "clknet_0_u_clk_mux_out"
        if target not in nets:
            sys.exit(f"no net {target} in {source_def}")
        found = [(name, pins[0]) for name, span in nets.items()
                 if name.startswith("clknet_") and name.endswith("u_clk_mux_out")
                 for pins in [flop_pins(text, span)] if pins]
        if not found:
            sys.exit(f"no flop on clk's ungated clusters in {source_def}")
        source, pin = found[0]

    open(target_def, "w").write(move(text, nets, pin, source, target))
    print(f"moved {pin[0]}/{pin[1]} from {source} to {target}")


if __name__ == "__main__":
    main()
