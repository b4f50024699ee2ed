# ==============================================================================
# test_scripts.py : report scripts on good and bad inputs
# ==============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                          capture_output=True, text=True)


# Slack table

GOOD_ENDPOINTS = """max_delay/setup group clk_core

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
u_a/D (SDFHx1_ASAP7_75t_L)  883.1  801.5   81.6 (MET)
u_b/D (SDFHx1_ASAP7_75t_L)  883.1  901.5  -18.4 (VIOLATED)
"""


def test_slack_table_follows_endpoints(tmp_path):
    placed = tmp_path / "placed.txt"
    routed = tmp_path / "routed.txt"
    placed.write_text(GOOD_ENDPOINTS)
    routed.write_text(GOOD_ENDPOINTS.replace("-18.4", "-28.4"))
    result = run("slack_table.py", f"placed={placed}", f"routed={routed}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "u_b/D" in result.stdout.splitlines()[2]
    assert "+5.0" in result.stdout


def test_slack_table_fails_on_unparsed_line():
    case = CASES / "slack_table" / "unparsed.txt"
    result = run("slack_table.py", f"a={case}", f"b={case}")
    assert result.returncode != 0
    assert "unparsed line" in result.stdout + result.stderr


def test_slack_table_fails_on_missing_report(tmp_path):
    result = run("slack_table.py", f"a={tmp_path / 'none.txt'}", f"b={tmp_path / 'none.txt'}")
    assert result.returncode != 0


# Shift SDC as the flow's shift sessions and the top read it

def shift_copy(tmp_path, text):
    source = tmp_path / "shift.sdc"
    target = tmp_path / "copy" / "shift_timer.sdc"
    source.write_text(text)
    script = tmp_path / "copy.tcl"
    script.write_text(f"source {ROOT / 'flow' / 'shift_case.tcl'}\n"
                      f"puts [shift_sdc_for_timer {source} {target}]\n")
    result = subprocess.run(["tclsh", str(script)], capture_output=True, text=True)
    return result, target


def test_shift_case_moves_to_scan_loads(tmp_path):
    sdc = (ROOT / "constraints" / "imp_mapper_shift.sdc").read_text()
    result, target = shift_copy(tmp_path, sdc)
    assert result.returncode == 0, result.stdout + result.stderr
    copy = target.read_text()
    assert "set_case_analysis 1 [get_ports scan_en]" not in copy
    assert 'ref_name =~ SDFH*' in copy and "scan_out_gate_*" in copy
    head, tail = sdc.split("set_case_analysis 1 [get_ports scan_en]")
    assert copy.startswith(head) and copy.endswith(tail)


def test_shift_case_fails_without_port_case(tmp_path):
    sdc = (ROOT / "constraints" / "imp_mapper_shift.sdc").read_text()
    result, target = shift_copy(tmp_path, sdc.replace("set_case_analysis 1 [get_ports scan_en]", ""))
    assert result.returncode != 0
    assert "not once" in result.stderr
    assert not target.exists()


def test_shift_case_fails_on_second_port_case(tmp_path):
    sdc = (ROOT / "constraints" / "imp_mapper_shift.sdc").read_text()
    result, _ = shift_copy(tmp_path, sdc + "set_case_analysis 1 [get_ports scan_en]\n")
    assert result.returncode != 0
    assert "2 times" in result.stderr
