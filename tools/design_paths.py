import json
import sys


def load(path):
    with open(path) as stream:
        return json.load(stream)


def list_files(path, group):
    design = load(path)
    files = design["bench"]["files"] if group == "bench" else design["files"]
    print(" ".join(files))


# The copy's design file names the copy's RTL, bench and model, each under PREFIX.
def rebase(path, prefix):
    design = load(path)
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["model"] = prefix + design["model"]
    with open(path, "w") as stream:
        json.dump(design, stream, indent=2)


if __name__ == "__main__":
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "rtl" and len(arguments) == 1:
        list_files(arguments[0], "rtl")
    elif command == "bench" and len(arguments) == 1:
        list_files(arguments[0], "bench")
    elif command == "rebase" and len(arguments) == 2:
        rebase(*arguments)
    else:
        sys.exit("usage: design_paths.py rtl|bench DESIGN, or design_paths.py rebase DESIGN PREFIX")
