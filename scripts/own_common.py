import collections
import glob
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import traceback


class CheckFailed(Exception):
    pass


# INPUTS
def need_file(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckFailed(f"{what} missing or empty: {path}")
    return path


def described(path, what):
    # A short content hash ties a run record's figures to the exact file that gave them.
    digest = hashlib.sha256()
    with open(need_file(path, what), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return f"{path} ({digest.hexdigest()[:10]})"


def need_env(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise CheckFailed(f"{name} is not set")
    return value


def design():
    # Release 1.1 is judged from the patched copy's description, which names its files from the project's root.
    with open(need_file(os.environ.get("OWN_DESIGN") or "design.json", "design description")) as handle:
        return json.load(handle)


def macro_models():
    return [need_file(f"tb/models/{name}.v", f"model of {name}") for name in design()["macros"]]


def cell_models_of_rtl():
    # Cells that the RTL instantiates (the clock gate) have models of our own beside the macros'.
    return sorted(set(glob.glob("tb/models/*.v")) - set(macro_models()))


def rtl_files(rtl_dir="rtl"):
    files = []
    for path in design()["files"]:
        if path.startswith("rtl/"):
            path = os.path.join(rtl_dir, path[4:])
        files.append(need_file(path, "RTL"))
    return files


def copy_rtl(patch, work):
    # A patch from tests/cases applies to a copy of rtl/, never to rtl/ itself.
    target = os.path.join(work, "rtl")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree("rtl", target)
    need_file(patch, "patch")
    result = subprocess.run(["patch", "-p1", "-d", work, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckFailed(f"patch {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return target


# TOOL RUNS
def run(command, log, timeout, cwd=None, env=None):
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        # The tool runs in a session of its own, so that a time-out also ends the processes that it started.
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckFailed(f"{command[0]} not found")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailed(f"{command[0]} timed out after {timeout} s, see {log}")
        except KeyboardInterrupt:
            os.killpg(process.pid, signal.SIGKILL)
            raise
    with open(log, errors="replace") as handle:
        text = handle.read()
    return code, text


def simulator(top, files, plusargs=(), netlist=False, saif=None, vcd=None):
    # The simulator's command and options come from tools/tools.mk through the environment. The option
    # templates hold {top}, {file}, {scope} and {from}.
    command = shlex.split(need_env("SIM_CMD"))
    if netlist:
        command += shlex.split(need_env("SIM_NETLIST_FLAGS"))
    command += list(files)
    command += [word.format(top=top) for word in shlex.split(need_env("SIM_TOP_FLAGS"))]
    if saif:
        command += [word.format(**saif) for word in shlex.split(need_env("SIM_SAIF_FLAGS"))]
    if vcd:
        command += [word.format(file=vcd) for word in shlex.split(need_env("SIM_VCD_FLAGS"))]
    command += list(plusargs)
    return command


def openroad():
    return shlex.split(os.environ.get("OPENROAD", "openroad")) + ["-no_splash", "-threads", "4", "-exit"]


def tool_error(text):
    # The first error that a tool printed, so that a failed run names its cause. OpenROAD prints an unknown DEF
    # master as a warning that starts with "error:", ahead of the parser's own error.
    for line in text.splitlines():
        if line.startswith("[ERROR") or line.startswith("Error") or "] error:" in line:
            return ": " + line.strip()
    return ""


# VT FLAVORS
# The views of each flavor come from the release's settings, which the make target names in GRADE_SETTINGS.
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(\w+))\s+(?:\\\S+|\w+)\s*\(", re.M)


def settings_named():
    return os.environ.get("GRADE_SETTINGS") or "no release settings"


def cells_without_liberty(text, log):
    found = re.search(r"^RESULT no_liberty (\d+)$", text, re.M)
    if not found:
        raise CheckFailed(f"no count of cells without a Liberty model in {log}")
    if not int(found.group(1)):
        return ""
    masters = re.findall(r"^NO_LIBERTY (\S+) (\d+)$", text, re.M)
    listed = ", ".join(f"{name} ({count})" for name, count in masters[:6])
    return (f"{found.group(1)} cells have no Liberty model among the libraries read with {settings_named()}: "
            f"{listed}{' and more' if len(masters) > 6 else ''}")


def netlist_flavors(netlist, models):
    # Every kit cell of the netlist must have a module in the cell models, or the simulator would stop on it, and
    # the check says which flavors it found.
    text = open(need_file(netlist, "netlist")).read()
    cells = collections.Counter(match.group(1) for match in KIT_CELL.finditer(text))
    defined = set(re.findall(r"^module\s+(\w+)", open(need_file(models, "cell models")).read(), re.M))
    missing = {master: count for master, count in cells.items() if master not in defined}
    if missing:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(missing.items())[:6])
        raise CheckFailed(f"{sum(missing.values())} cells of the netlist have no simulation model in {models}: "
                          f"{listed}{' and more' if len(missing) > 6 else ''}")
    flavors = collections.Counter()
    for master, count in cells.items():
        flavors[FLAVORS.get(master.rsplit("_", 1)[1], master.rsplit("_", 1)[1])] += count
    return ", ".join(f"{name} {count}" for name, count in sorted(flavors.items()))


# RESULTS
class Report:
    def __init__(self, name, work):
        self.name = name
        self.work = work
        self.lines = []
        self.failures = []
        os.makedirs(work, exist_ok=True)

    def line(self, text):
        self.lines.append(text)
        print(f"{self.name}: {text}", flush=True)

    def fail(self, text):
        self.failures.append(text)
        self.line(f"FAIL {text}")

    def finish(self):
        verdict = "PASS" if not self.failures else f"FAIL ({len(self.failures)})"
        self.line(verdict)
        with open(os.path.join(self.work, "result.txt"), "w") as handle:
            handle.write("\n".join(f"{self.name}: {text}" for text in self.lines) + "\n")
        return 0 if not self.failures else 1


def main(name, work, body):
    report = Report(name, work)
    try:
        body(report)
    except CheckFailed as error:
        report.fail(str(error))
    except Exception:
        report.fail("crashed: " + traceback.format_exc().strip().splitlines()[-1])
        traceback.print_exc()
    sys.exit(report.finish())
