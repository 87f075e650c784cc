#!/usr/bin/env python3
"""Netlist of a changed RTL: the changed modules from its synthesis, the rest from the base release's."""

import argparse
import re
import sys

MODULE = re.compile(r"^module (\S+?)\s*\(", re.M)


def modules(path):
    """Return the file's text before the first module and each module's text with its attributes."""
    with open(path) as handle:
        text = handle.read()
    starts = [match.start() for match in MODULE.finditer(text)]
    if not starts:
        sys.exit(f"merge_synth: FAIL no module in {path}")
    blocks = {}
    order = []
    # Attributes above a module belong to it
    head_end = text.find("\n(*", 0, starts[0])
    head = text[: head_end + 1] if head_end >= 0 else text[: starts[0]]
    previous_end = len(head)
    for index, start in enumerate(starts):
        end = text.find("\nendmodule", start)
        if end < 0:
            sys.exit(f"merge_synth: FAIL module at offset {start} of {path} has no endmodule")
        end += len("\nendmodule\n")
        name = MODULE.match(text, start).group(1)
        blocks[name] = text[previous_end:end]
        order.append(name)
        previous_end = end
    tail = text[previous_end:]
    if tail.strip():
        sys.exit(f"merge_synth: FAIL text after the last module of {path}")
    return head, blocks, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base release's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--take", nargs="+", required=True, help="RTL modules that the change touches")
    parser.add_argument("--rename", nargs="*", default=[], metavar="MODULE:REGISTER=CELL",
                        help="name a register of a changed module after the spare cell that implements it")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    _, base, base_order = modules(arguments.base)
    head, patched, patched_order = modules(arguments.patched)
    if sorted(base_order) != sorted(patched_order):
        sys.exit("merge_synth: FAIL the two netlists do not hold the same modules: "
                 f"{sorted(set(base_order) ^ set(patched_order))}")
    # Hierarchical synthesis names each instance's module RTLNAME$PATH
    def changed(name):
        return any(name == module or name.startswith(f"\\{module}$") for module in arguments.take)

    for module in arguments.take:
        if not any(name == module or name.startswith(f"\\{module}$") for name in patched_order):
            sys.exit(f"merge_synth: FAIL no module of {module} in {arguments.patched}")

    # Name each mapped register after its spare
    # Yosys names a flip-flop REGISTER$_TYPE_; the cell name alone changes.
    for rename in arguments.rename:
        match = re.fullmatch(r"(\S+):(\S+)=(\S+)", rename)
        if not match:
            sys.exit(f"merge_synth: FAIL cannot read --rename {rename}")
        module, register, cell = match.groups()
        names = [name for name in patched_order if name == module or name.startswith(f"\\{module}$")]
        if len(names) != 1:
            sys.exit(f"merge_synth: FAIL {module} is not one module of {arguments.patched}")
        pattern = re.compile(r"^(\s+\S+\s+)\\" + re.escape(register) + r"\$_\w+_\s", re.M)
        text, count = pattern.subn(lambda found: found.group(1) + cell + " ", patched[names[0]])
        if count != 1:
            sys.exit(f"merge_synth: FAIL {count} flip-flops named {register} in {names[0]}")
        patched[names[0]] = text
        print(f"merge_synth: {register} of {names[0]} named {cell}")

    # Write the patched order, taking each unchanged module from the base release
    with open(arguments.output, "w") as handle:
        handle.write(head)
        for name in patched_order:
            source = "patched" if changed(name) else "the base release"
            handle.write((patched if changed(name) else base)[name])
            print(f"merge_synth: {name} from {source}")
    taken = sum(1 for name in patched_order if changed(name))
    print(f"merge_synth: wrote {arguments.output}, {taken} of {len(patched_order)} modules from the patched synthesis")


if __name__ == "__main__":
    main()
