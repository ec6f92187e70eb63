# ----------------------------------------------------------------------------
# make_fault.py  Bad copy of a hand-off folder, one fault
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path


def edit(path, change):
    text = path.read_text()
    changed = change(text)
    if changed == text:
        sys.exit(f"make_fault: {path.name} unchanged")
    path.unlink()
    path.write_text(changed)


def swap_lines(text):
    lines = text.splitlines(keepends=True)
    south = [index for index, line in enumerate(lines) if line.split()[1:2] == ["S"]]
    first, second = south[10], south[11]
    lines[first], lines[second] = (lines[second].replace(lines[second].split()[0], lines[first].split()[0], 1),
                                   lines[first].replace(lines[first].split()[0], lines[second].split()[0], 1))
    return "".join(lines)


def rename_master(text):
    return re.sub(r"^(\s*)INVx\w+_ASAP7_75t_R ", r"\1INVx99_ASAP7_75t_R ", text, count=1, flags=re.M)


# Each case: the file it breaks and how.
CASES = {
    "liberty_pin":  ("{d}_SS.lib",  lambda text: text.replace('pin("done")', 'pin("dome")', 1)),
    "liberty_cut":  ("{d}_TT.lib",  lambda text: text[:len(text) // 2]),
    "corner_views": ("{d}_FF.lib",  None),
    "lef_pin":      ("{d}.lef",     lambda text: text.replace("PIN done\n", "PIN dome\n", 1).replace("END done\n", "END dome\n", 1)),
    "pin_order":    ("{d}_pins.txt", swap_lines),
    "spef_net":     ("{d}_SS.spef", lambda text: re.sub(r"^(\*1 \S+)$", r"\1_spare", text, count=1, flags=re.M)),
    "netlist_cell": ("{d}.v",       rename_master),
    "sdc_port":     ("{d}_func.sdc", lambda text: text.replace("[get_ports {job_start}]", "[get_ports {job_begin}]", 1)),
    "gds_cut":      ("{d}.gds",     None),
    "budget":       ("{d}_func_budgets.txt", lambda text: re.sub(r"^(rst_n +input +\S+ +)588\.0", r"\g<1>488.0", text, count=1, flags=re.M)),
    "manifest":     ("{d}.lef",     lambda text: text + "\n"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--design", required=True)
    parser.add_argument("--good", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Every file but the broken one is a link to the good folder.
    good, out = Path(arguments.good).resolve(), Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for file in good.iterdir():
        (out / file.name).symlink_to(file)

    name, change = CASES[arguments.case]
    target = out / name.format(d=arguments.design)
    if arguments.case == "corner_views":
        target.unlink()
        shutil.copyfile(good / f"{arguments.design}_SS.lib", target)
    elif arguments.case == "gds_cut":
        target.unlink()
        size = (good / target.name).stat().st_size
        with open(good / target.name, "rb") as source, open(target, "wb") as copy:
            copy.write(source.read(size // 2))
    else:
        edit(target, change)
    print(f"FAULT {arguments.case}: {target.name} changed")


if __name__ == "__main__":
    main()
