#!/usr/bin/env python3
"""Write one simulation model file of the kit's cells in every threshold voltage, from the RVT models."""

import argparse
import gzip
import pathlib
import re
import sys

VOLTAGES = ["R", "L", "SL"]


def liberty_expression(text):
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def flop_models(liberty_path):
    """Flops as non-blocking processes from the Liberty ff groups, asynchronous ones left out."""
    opener = gzip.open if liberty_path.endswith(".gz") else open
    with opener(liberty_path, "rt") as stream:
        text = stream.read()
    models = {}
    for match in re.finditer(r"^\s*cell \((\w+)\)(.*?)(?=^\s*cell \(|\Z)", text, re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        flop = re.search(r"\bff \((\w+),\s*(\w+)\)\s*\{(.*?)\}", body, re.DOTALL)
        if not flop or re.search(r"\b(clear|preset)\s*:", flop.group(3)):
            continue
        state, state_bar, group = flop.groups()
        clocked = re.search(r'clocked_on\s*:\s*"(!?)(\w+)"', group)
        following = re.search(r'next_state\s*:\s*"([^"]+)"', group)
        pins = re.findall(r'\bpin \((\w+)\)\s*\{(.*?)(?=\bpin \(|\Z)', body, re.DOTALL)
        outputs = []
        inputs = []
        for pin, pin_body in pins:
            function = re.search(r'\bfunction\s*:\s*"(\w+)"', pin_body)
            if re.search(r"direction\s*:\s*output", pin_body):
                if not function or function.group(1) not in (state, state_bar):
                    raise ValueError(f"{name}: output {pin} has no flop function")
                outputs.append((pin, function.group(1) == state_bar))
            elif re.search(r"direction\s*:\s*input", pin_body):
                inputs.append(pin)
        if not clocked or not following or len(outputs) != 1:
            raise ValueError(f"unparsed flop {name}")
        output, inverted = outputs[0]
        edge = "negedge" if clocked.group(1) else "posedge"
        value = liberty_expression(following.group(1))
        if inverted:
            value = f"~({value})"
        models[name] = (f"module {name} ({output}, {', '.join(inputs)});\n"
                        f"  output reg {output};\n"
                        f"  input {', '.join(inputs)};\n\n"
                        f"  always @({edge} {clocked.group(2)})\n"
                        f"    {output} <= {value};\n\n"
                        f"endmodule\n")
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stdcell-dir", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--seq-liberty", required=True, help="RVT Liberty of the sequential cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(pathlib.Path(args.stdcell_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        print(f"FAIL: no RVT cell models in {args.stdcell_dir}")
        return 1

    # The kit repeats its primitives in every file, so each is written once
    primitives = {}
    modules = []
    for path in sources:
        text = path.read_text()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.MULTILINE | re.DOTALL):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"^primitive .*?^endprimitive\n?", "", text, flags=re.MULTILINE | re.DOTALL)
        modules.append(text)
    # The kit's flops update in the active region, which races with the regional gates at zero delay, so
    # they are replaced by processes with non-blocking updates written from the Liberty functions.
    try:
        flops = flop_models(args.seq_liberty)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if not flops:
        print(f"FAIL: no flops in {args.seq_liberty}")
        return 1
    replaced = 0
    for index, text in enumerate(modules):
        for name, model in flops.items():
            text, found = re.subn(rf"^module {name} \(.*?^endmodule\n", model, text, flags=re.MULTILINE | re.DOTALL)
            replaced += found
        modules[index] = text
    if replaced != len(flops):
        print(f"FAIL: {replaced} of {len(flops)} flop models replaced")
        return 1

    # Physical cells (taps, fill, decap) get empty modules where the kit's cell files have none
    defined = {name for text in modules for name in re.findall(r"^module (\w+)", text, re.MULTILINE)}
    empty = pathlib.Path(args.stdcell_dir) / "empty.v"
    if empty.is_file():
        for match in re.finditer(r"^module (\w+);\s*^endmodule\n?", empty.read_text(), re.MULTILINE):
            if match.group(1) not in defined:
                modules.append(match.group(0))

    count = sum(len(re.findall(r"^module \w+_ASAP7_75t_R\b", text, re.MULTILINE)) for text in modules)
    if count == 0:
        print("FAIL: the RVT model files hold no cell modules")
        return 1

    with open(args.out, "w") as stream:
        stream.write("\n".join(primitives.values()) + "\n")
        for voltage in VOLTAGES:
            for text in modules:
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{voltage}", text))
    print(f"cell models: {count} cells in {len(VOLTAGES)} threshold voltages, {len(primitives)} primitives, {replaced} flops from Liberty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
