# The ECO stage's rounds (mk/backend.mk), run by make with a stand-in for
# openroad: which sessions run, in what order, and what the stage leaves

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Stands in for the two sessions of a round. The repair session writes
# eco_repair.odb when its name is in REPAIR; the routing session ends with
# status 3 (DRT-1231) or 1 when its name is in DRT1231 or FAIL, and
# otherwise writes final.odb and its report.
STAND_IN = """#!/bin/bash
log=""; script=""
while [ $# -gt 0 ]; do
  case $1 in -log) log=$2; shift 2;; -threads) shift 2;; -*) shift;; *) script=$1; shift;; esac
done
name=$(basename "$log" .log)
echo "$name $script" >> "$FLOW_OUT/sessions.txt"
case $script in
  flow/eco.tcl)
    rm -f "$FLOW_OUT/eco_repair.odb"
    if [[ " $REPAIR " == *" $name "* ]]; then
      echo "repair of $name" > "$FLOW_OUT/eco_repair.odb"
    else
      echo "figures of $name" > "$FLOW_OUT/reports/eco.txt"
    fi ;;
  flow/eco_route.tcl)
    [[ " $DRT1231 " == *" $name "* ]] && exit 3
    [[ " $FAIL " == *" $name "* ]] && exit 1
    echo "routed by $name" > "$FLOW_OUT/final.odb"
    echo "report of $name" > "$FLOW_OUT/reports/eco.txt" ;;
  *) exit 1 ;;
esac
exit 0
"""


def run_stage(tmp_path, repair="", drt1231="", fail=""):
    """Runs make's ECO target on a flow folder that holds a finished database; returns (status, sessions, flow)"""
    bin_dir = tmp_path / "bin"
    bin_dir.mkdir()
    stand_in = bin_dir / "openroad"
    stand_in.write_text(STAND_IN)
    stand_in.chmod(0o755)
    flow = tmp_path / "flow"
    (flow / "reports").mkdir(parents=True)
    (flow / "logs").mkdir()
    (flow / "finish.odb").write_text("finish\n")
    (flow / "final.odb").write_text("finish\n")
    env = dict(os.environ, PATH=f"{bin_dir}:{os.environ['PATH']}", REPAIR=repair, DRT1231=drt1231, FAIL=fail)
    result = subprocess.run(["make", "-s", f"FLOW={flow}", "STREAM=true", "-o", f"{flow}/finish.odb",
                             f"{flow}/reports/eco.txt"], cwd=ROOT, env=env, capture_output=True, text=True)
    sessions_file = flow / "sessions.txt"
    sessions = sessions_file.read_text().split("\n")[:-1] if sessions_file.is_file() else []
    return result.returncode, [line.split()[0] for line in sessions], flow


def test_nothing_to_change_routes_nothing(tmp_path):
    status, sessions, flow = run_stage(tmp_path)
    assert status == 0
    assert sessions == ["eco"]
    assert (flow / "final.odb").read_text() == "finish\n"
    assert (flow / "reports/eco.txt").read_text().splitlines() == [
        "figures of eco", "rounds        0 routed; round 1 found nothing to change"]


def test_rounds_follow_until_one_finds_nothing(tmp_path):
    status, sessions, flow = run_stage(tmp_path, repair="eco eco_round2", drt1231="eco_round2_route")
    assert status == 0
    assert sessions == ["eco", "eco_route", "eco_round2", "eco_round2_route", "eco_round2_route_2", "eco_round3"]
    assert (flow / "final.odb").read_text() == "routed by eco_round2_route_2\n"
    assert (flow / "reports/eco_round1.txt").read_text() == "report of eco_route\n"
    assert (flow / "reports/eco_round2.txt").read_text() == "report of eco_round2_route_2\n"
    assert (flow / "reports/eco.txt").read_text().splitlines()[-1] == \
        "rounds        2 routed; round 3 found nothing to change"


def test_rounds_stop_at_the_limit(tmp_path):
    status, sessions, flow = run_stage(tmp_path, repair="eco eco_round2 eco_round3 eco_round4")
    assert status == 0
    assert sessions == ["eco", "eco_route", "eco_round2", "eco_round2_route", "eco_round3", "eco_round3_route",
                        "eco_round4"]
    assert not (flow / "eco_repair.odb").exists()
    assert (flow / "final.odb").read_text() == "routed by eco_round3_route\n"
    last = (flow / "reports/eco.txt").read_text().splitlines()[-1]
    assert last.startswith("rounds        3 routed; round 4 would change what ") and last.endswith(", left undone")


def test_a_failed_route_fails_the_stage(tmp_path):
    status, sessions, flow = run_stage(tmp_path, repair="eco eco_round2", fail="eco_round2_route")
    assert status != 0
    assert sessions == ["eco", "eco_route", "eco_round2", "eco_round2_route"]
    assert (flow / "final.odb").read_text() == "routed by eco_route\n"
    assert not (flow / "reports/eco.txt").exists()
