# Sign-off script inputs

import itertools
import json
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
# The flow and sign-off time the standard cells from the platform's Liberty
# (revision 0.1.3); the kit's libs.ref holds revision 0.1.4, whose tables
# differ. The project's timing scripts read the platform's files too, so that
# their figures stand beside sign-off's on the same models.
PLATFORM_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
PERIOD_NS = 9.645
SRAMS = ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
         "RM_IHPSG13_1P_1024x16_c2_bm_bist")

# Corners as the chip's sign-off configuration names them
# The kit characterises its SRAMs' fast corner at -55 C, and the cells and
# pads at -40 C.
CORNERS = {
    "slow_1p08V_125C": {"cells": "slow_1p08V_125C", "pads": "slow_1p08V_3p0V_125C",
                        "srams": "slow_1p08V_125C", "view": "slow"},
    "fast_1p32V_m40C": {"cells": "fast_1p32V_m40C", "pads": "fast_1p32V_3p6V_m40C",
                        "srams": "fast_1p32V_m55C", "view": "fast"},
}

MODES = {
    "func": [ROOT / "constraints" / "goral_chip_func.sdc"],
    "scan": [ROOT / "constraints" / "goral_chip_scan.sdc"],
}


def sram_liberty(sram, corner):
    return KIT / "sg13g2_sram" / "lib" / f"{sram}_{CORNERS[corner]['srams']}.lib"


# Cell Liberty folders: the platform's, which the flow and sign-off read, and
# the kit's newer revision, read only when a probe asks for it
CELL_LIBS = {"platform": PLATFORM_LIB, "kit": KIT / "sg13g2_stdcell" / "lib"}


def liberty(corner, qe_views=None, cells="platform"):
    """The cell Liberty (the platform's unless asked), the kit's pad and SRAM Liberty of a corner, and goral_qe's view if asked."""
    names = CORNERS[corner]
    files = [CELL_LIBS[cells] / f"sg13g2_stdcell_{names['cells']}.lib",
             KIT / "sg13g2_io" / "lib" / f"sg13g2_io_{names['pads']}.lib"]
    files += [sram_liberty(sram, corner) for sram in SRAMS]
    if qe_views:
        files.append(Path(qe_views) / f"goral_qe_{names['view']}.lib")
    return files


def results(level):
    """The flow's results folder of a level, for QE_VARIANT or CHIP_VARIANT (base)."""
    variant = os.environ.get("QE_VARIANT" if level == "goral_qe" else "CHIP_VARIANT", "base")
    return ROOT / "build" / "flow" / level / "results" / "ihp-sg13g2" / level / variant


def signoff_out(level):
    """The folder of a level's last whole sign-off run."""
    return ROOT / "build" / "signoff" / level


def checkout():
    """The repository's commit, marked when tracked files differ from it."""
    try:
        commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short=12", "HEAD"], capture_output=True,
                                text=True, check=True, timeout=60).stdout.strip()
        changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True, timeout=60).stdout.strip()
    except (OSError, subprocess.SubprocessError):
        return None
    return f"{commit} with uncommitted changes" if changed else commit


def check_run(verdict, level, odb):
    """Name the database and sign-off run that a level's figures come from.

    The databases are found by variant and the SPEF files in the folder of
    the level's last sign-off run, so the run must have read the same
    database.
    """
    odb = Path(odb).resolve()
    variant = os.environ.get("QE_VARIANT" if level == "goral_qe" else "CHIP_VARIANT", "base")
    if odb.parent != results(level).resolve():
        variant = "given on the command line"
    run = signoff_out(level).resolve()
    report = run / "report.json"
    if not verdict.need_files(f"run {level}", odb, report):
        return None
    try:
        read = [(ROOT / name).resolve() for name in json.loads(report.read_text())["inputs"]
                if name.endswith(".odb")]
    except (ValueError, KeyError, TypeError) as error:
        verdict.check(f"run {level}", False, f"cannot read the inputs of {report}: {error}")
        return None
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(report.stat().st_mtime))
    name = f"{level} variant {variant} (sign-off run {run.name} of {stamp})"
    verdict.check(f"run {level}", odb in read,
                  f"{name} reads {shown(odb)}, and the sign-off run read "
                  f"{', '.join(shown(path) for path in read) or 'no database'}")
    return name


def shown(path):
    """A path as the repository names it, through its build link."""
    path = Path(path).resolve()
    build = (ROOT / "build").resolve()
    if path.is_relative_to(build):
        return str(Path("build") / path.relative_to(build))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def name_run(verdict, odbs):
    """Check and name the run that the given databases of each level come from."""
    runs = [check_run(verdict, level, odb) for level, odb in odbs.items()]
    commit = checkout()
    verdict.check("commit", commit is not None, f"checkout at commit {commit}" if commit else "git named no commit")
    return f"{' and '.join(str(run) for run in runs)} at commit {commit}"


def judge_parasitics(verdict, item, log):
    """Judge a session's annotation lines, accepting nets that abutment alone joins."""
    found = re.search(r"^ANNOTATION (\d+) ?(.*)$", log, re.M)
    accepted = re.search(r"^ABUTTED (\d+) ?(.*)$", log, re.M)
    if found is None or accepted is None:
        return verdict.check(item, False, "no annotation count in the log")
    reasons = re.findall(r"^ABUTTED_NET (.+?): (.*)$", log, re.M)
    faults = re.findall(r"^UNANNOTATED_NET (.+?): (.*)$", log, re.M)
    if len(reasons) != int(accepted[1]) or len(faults) != int(found[1]):
        return verdict.check(item, False, f"the log lists {len(reasons)} accepted and {len(faults)} unannotated nets, "
                                          f"and counts {accepted[1]} and {found[1]}")
    if reasons:
        print(f"  {len(reasons)} nets carry no parasitics by nature and are accepted: no routed or special wire, "
              f"terminals joined by abutting pin shapes (for example {reasons[0][0]}: {reasons[0][1]})", flush=True)
    for name, evidence in faults[:20]:
        print(f"  without parasitics: {name}: {evidence}", flush=True)
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more in the log", flush=True)
    return verdict.check(item, not faults, f"{len(faults)} loaded nets without parasitics {found[2]}, "
                                           f"{len(reasons)} accepted as joined by abutment")


def scratch(name):
    folder = ROOT / os.environ.get("OWN_CHECKS_OUT", "build/own_checks") / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def add_level_arguments(parser, spef=False):
    for level, flag in (("goral_chip", "chip"), ("goral_qe", "qe")):
        parser.add_argument(f"--{flag}-odb", type=Path, default=results(level) / "6_final.odb",
                            help=f"final database of {level}")
        if spef:
            parser.add_argument(f"--{flag}-spef-dir", type=Path, default=signoff_out(level) / "parasitics",
                                help=f"folder of {level}'s extracted CORNER.spef files")


class Verdict:
    """Counts the checks of one script and prints its last line."""

    def __init__(self, name):
        self.name = name
        self.failed = 0
        self.total = 0

    def check(self, item, passed, detail):
        self.total += 1
        if not passed:
            self.failed += 1
        print(f"CHECK {item}: {'pass' if passed else 'FAIL'}, {detail}", flush=True)
        return passed

    def need_files(self, item, *paths):
        """Fail the item for each input that is missing, and say whether all exist."""
        missing = [str(path) for path in paths if not Path(path).is_file()]
        if missing:
            self.check(item, False, f"cannot run, missing {', '.join(missing)}")
        return not missing

    def finish(self):
        if self.total == 0:
            self.failed = 1
            print(f"{self.name}: FAIL, no check ran", flush=True)
        elif self.failed:
            print(f"{self.name}: FAIL, {self.failed} of {self.total} checks failed", flush=True)
        else:
            print(f"{self.name}: PASS, {self.total} checks passed", flush=True)
        # openroad -python drops the code that sys.exit gives
        sys.stdout.flush()
        os._exit(1 if self.failed else 0)


def run_tool(command, log, environment=None, timeout=3600):
    """Run one tool session into its log, echoing its progress lines.

    Returns the log's text, or None after a failure, a crash or a time-out.
    """
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    print(f"Running {Path(str(command[0])).name}, log {log}", flush=True)
    start = time.time()
    env = dict(os.environ, **{key: str(value) for key, value in (environment or {}).items()})
    with open(log, "w") as output:
        process = subprocess.Popen([str(part) for part in command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   env=env, cwd=ROOT, text=True, errors="replace")
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            output.write(line)
            if line.startswith("Progress: "):
                print(f"  {line[10:].rstrip()}", flush=True)
        code = process.wait()
        watchdog.cancel()
    if time.time() - start >= timeout:
        print(f"Session stopped after {timeout} s", flush=True)
        return None
    print(f"Session ended with code {code} after {time.time() - start:.0f} s", flush=True)
    return log.read_text(errors="replace") if code == 0 else None


def tcl_list(paths):
    return " ".join("{" + str(path) + "}" for path in paths)


def spef_for_netlist(spef, copy):
    """A copy of a flat layout's SPEF named as the Verilog reader names its instances.

    Sign-off writes the SPEF of a flat layout with | as divider, since a slash
    is part of its names. Read from Verilog, those names keep the slash
    escaped, so the copy escapes each bare slash and uses / again.
    """
    with open(spef, errors="replace") as source:
        head = list(itertools.islice(source, 40))
        divider = next((line.split()[1] for line in head if line.startswith("*DIVIDER")), None)
        if divider is None:
            return None
        if divider == "/":
            return spef
        with open(copy, "w") as target:
            for line in itertools.chain(head, source):
                if line.startswith("*DIVIDER"):
                    line = "*DIVIDER /\n"
                elif not line.startswith("//"):
                    line = re.sub(r"(?<!\\)/", r"\\/", line)
                target.write(line)
    return copy


def export_flat_netlists(verdict, out, chip_odb, qe_odb):
    """Write each level's netlist, with its antenna diodes, and its unwired nets, for a flat session.

    Returns two dictionaries by level: the netlists and the unwired-net listings
    that were written. A level whose export failed is missing from both.
    """
    script = Path(__file__).resolve().parent / "flat_timing.tcl"
    netlists = {}
    unwired = {}
    for level, odb, prefix in (("goral_chip", chip_odb, ""), ("goral_qe", qe_odb, "u_qe/")):
        if not verdict.need_files(f"netlist {level}", odb):
            continue
        netlist = out / f"{level}.v"
        listing = out / f"{level}.unwired"
        for stale in (netlist, listing):
            stale.unlink(missing_ok=True)
        log = run_tool(["openroad", "-no_init", "-no_splash", "-exit", script], out / f"{level}_export.log", {
            "FLAT_EXPORT_ODB": odb, "FLAT_EXPORT_NETLIST": netlist, "FLAT_EXPORT_UNWIRED": listing,
            "FLAT_EXPORT_PREFIX": prefix})
        exported = re.search(r"^EXPORT (\d+) (\d+)$", log or "", re.M)
        if not verdict.check(f"netlist {level}", exported is not None and netlist.is_file() and listing.is_file(),
                             f"{netlist}, {exported[2]} nets joined by abutment alone" if exported
                             else "the openroad session failed, see its log"):
            continue
        netlists[level] = netlist
        unwired[level] = listing
    return netlists, unwired
