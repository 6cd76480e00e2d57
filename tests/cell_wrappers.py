#!/usr/bin/env python3
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
FLAVOR = re.compile(r"^(\w+_ASAP7_75t)_(L|SL)$")


def module_texts(paths):
    texts = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in MODULE.finditer(text):
            end = text.find("endmodule", match.end())
            texts.setdefault(match.group(1), text[match.start():end])
    return texts


def wrapper(name, base, body):
    header = re.match(r"\s*module\s+\w+\s*\(([^)]*)\)", body)
    if not header:
        return f"module {name};\nendmodule\n"
    ports = [port.strip() for port in header.group(1).split(",") if port.strip()]
    declarations = re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M)
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  {direction} {names.strip()};" for direction, names in declarations]
    connections = ", ".join(f".{port}({port})" for port in ports)
    lines += [f"  {base} rvt ({connections});", "endmodule", ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: cell_wrappers.py NETLIST OUTPUT MODEL_FILE...")
    netlist, output, model_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    netlist_text = Path(netlist).read_text()
    used = {name for name in INSTANCE.findall(netlist_text) if name not in KEYWORDS}
    used -= set(MODULE.findall(netlist_text))
    models = module_texts(model_files)

    # The kit models its RVT cells only. An LVT or SLVT cell has the same function, so its model instantiates the
    # RVT cell of the same name. A cell that one of the given files models is left to that file.
    wrappers = []
    missing = []
    for name in sorted(used - set(models)):
        match = FLAVOR.match(name)
        base = f"{match.group(1)}_R" if match else None
        if base in models:
            wrappers.append(wrapper(name, base, models[base]))
        else:
            missing.append(name)
    if missing:
        sys.exit(f"cell_wrappers: no model for {len(missing)} cells: {' '.join(missing)}")

    Path(output).write_text("\n".join(wrappers) + "\n")
    print(f"cell_wrappers: {len(used)} cell types, {len(wrappers)} models written to {output}")


if __name__ == "__main__":
    main()
