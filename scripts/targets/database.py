import os
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None


class CheckError(Exception):
    pass


# The odb module exists only in OpenROAD's Python, so a script started by python3
# starts itself again there.
def relaunch(script):
    openroad = os.environ.get("OPENROAD", "openroad")
    command = [openroad, "-python", "-no_splash", "-exit", os.path.abspath(script)] + sys.argv[1:]
    return subprocess.call(command)


def read_block(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no design")
    return chip.getBlock()


def box(block, shape):
    dbu = block.getDbUnitsPerMicron()
    return (shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu)


def master_area(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


# Fill and decap are physical only and tap cells carry no logic.
def is_physical_only(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP")


def finish(name, lines, failures):
    print("\n".join(lines))
    for message in dict.fromkeys(failures):
        print(f"FAIL {message}")
    print(f"{name}: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main(name, check, args):
    try:
        lines, failures = check(args)
    except Exception as error:
        print(f"{name}: cannot check: {error}")
        print(f"{name}: FAIL")
        return 1
    return finish(name, lines, failures)
