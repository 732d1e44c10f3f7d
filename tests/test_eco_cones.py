"""The cut of a functional patch's cone is proved, not only simulated.

The patched test netlist gives a new register the next state r | dec, where
dec is a decode of twenty inputs that no pattern sets. On the patterns the
base's buffered r matches that net, so a cut taken on patterns alone would
drop the decode. The solver must refute that cut, and the cone must read the
decode from the base's named net instead.
"""

import os
import re
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases", "eco")


def run_cones(tmp_path):
    cone = tmp_path / "cone.v"
    ports = tmp_path / "ports.tsv"
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "eco_cones.py"),
                             os.path.join(CASES, "base.v"), os.path.join(CASES, "patched.v"), str(cone), str(ports),
                             os.path.join(CASES, "cells.lib"), os.path.join(CASES, "cells.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout, cone.read_text(), ports.read_text()


def test_pattern_match_of_a_rare_decode_is_refuted(tmp_path):
    report, cone, ports = run_cones(tmp_path)
    solver = re.search(r"solver: (\d+) cuts and forms proved, (\d+) refuted, (\d+) undecided", report)
    assert solver, report
    assert int(solver.group(2)) >= 1, report
    # No cut stands for the patched net r | dec itself.
    assert not re.search(r"^cut .* for _12_ ", report, flags=re.M), report


def test_cone_reads_the_named_decode(tmp_path):
    report, cone, ports = run_cones(tmp_path)
    rows = [line.split("\t") for line in ports.splitlines() if line and not line.startswith(("#", "port"))]
    base_nets = {row[4] for row in rows if row[0].startswith("c")}
    assert base_nets == {"_11_", "dec_write"}, ports
    assert re.search(r"assign n\d+ = \(c\d\) \| \(c\d\);", cone), cone
