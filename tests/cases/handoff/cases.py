import argparse
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="hand-off folder that passes make check-handoff")
parser.add_argument("--released", required=True, help="hand-off folder of release 1.0")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def case(name, replaced):
    folder = os.path.join(args.out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "logs"))
    for entry in sorted(os.listdir(args.handoff)):
        path = os.path.abspath(os.path.join(args.handoff, entry))
        if os.path.isfile(path) and entry not in replaced:
            os.symlink(path, os.path.join(folder, entry))
    for entry, text in replaced.items():
        with open(os.path.join(folder, entry), "w") as file:
            file.write(text)
    print(f"{folder}: {', '.join(sorted(replaced))} replaced")


def read(folder, name):
    with open(os.path.join(folder, name)) as file:
        return file.read()


# the released constraints, which source the sign-off command's helper
case("released_sdc", {"fex_part.func.slow.sdc": read(args.released, "fex_part.func.sdc"),
                      "fex_top.func.slow.sdc": read(args.released, "fex_top.func.sdc")})

# the released abstracts, which have no antenna data
case("released_lef", {"fex_part.lef": read(args.released, "fex_part.lef"),
                      "fex_top.lef": read(args.released, "fex_top.lef")})

# the partition's first output without its diffusion area
lef = read(args.handoff, "fex_part.lef")
output = re.search(r"  PIN (\S+)\n    DIRECTION OUTPUT ;\n(?:.*\n)*?  END \1\n", lef)
pin = re.sub(r"    ANTENNADIFFAREA .*\n", "", output.group(0))
case("output_without_diffusion", {"fex_part.lef": lef.replace(output.group(0), pin)})

# the partition's first pin moved by one Metal3 track, its antenna data kept
first = re.search(r"  PIN (\S+)\n(?:.*\n)*?        RECT  (\S+) (\S+) (\S+) (\S+) ;\n", lef)
x0, y0, x1, y1 = (float(value) for value in first.groups()[1:])
moved = first.group(0).replace(first.group(0).splitlines()[-1],
                               f"        RECT  {x0:g} {y0 + 0.42:g} {x1:g} {y1 + 0.42:g} ;")
case("pin_moved", {"fex_part.lef": lef.replace(first.group(0), moved)})
