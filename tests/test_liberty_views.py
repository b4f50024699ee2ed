# ==============================================================================
# test_liberty_views.py : early and late block models and their check
# ==============================================================================

import json
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import check_liberty_model as check  # noqa: E402
import liberty_views as views  # noqa: E402

CASES = ROOT / "tests" / "cases" / "views"
PERIOD = 914.286
LOADS = [1.25, 2.5, 5, 10, 20, 40, 80]
OUTPUT_LOAD = 10
ODU_GRANT = (69.086, 98.163, 135.599, 139.870)


# ------------------------------------------------------------------------------
# A small block
# ------------------------------------------------------------------------------

def arrival(bit, side, rf, load):
    base = 300.0 + 7 * bit + (0 if rf == "rise" else -4)
    return base + 2.0 * load if side == "min" else base + 28.0 + 2.3 * load


def figures_text(cell_library, extra=""):
    lines = [f"library\tss\t{cell_library}",
             "cell\timp_mapper\t22477.928",
             f"clock\tclk_core\t{PERIOD}\tclk_core",
             "tree\tclk_core\t7046\t190.952\t198.500\t296.128\t305.250",
             "input\tclk_core\t14.9081\tclock",
             "input\todu_grant\t2.0564\tclk_core\t" + "\t".join(f"{value:.3f}" for value in ODU_GRANT),
             "input\trst_core_n\t2.6192\tclk_core\t57.912\t69.335\tnone\tnone",
             "input\tscan_en\t26.1965\tnone",
             "input\todu_unused\t0.0000\tunread",
             "loads\t" + "\t".join(str(load) for load in LOADS)]
    for load in LOADS:
        for bit in (1, 0):
            slews = [12.0 + load, 10.0 + load, 13.0 + load, 11.0 + load]
            arrivals = [f"register,clk_core,rise,{rf},{side}={arrival(bit, side, rf, load):.3f}"
                        for rf in ("rise", "fall") for side in ("min", "max")]
            lines.append("\t".join(["output", f"odu_data[{bit}]", str(load)] + [f"{value:.3f}" for value in slews]
                                   + arrivals))
        lines.append(f"output\tscan_out\t{load}\t30.000\t28.000\t30.000\t28.000")
    return "\n".join(lines) + "\n" + extra


@pytest.fixture
def block(tmp_path):
    cell_library = tmp_path / "cells_ss.lib"
    cell_library.write_text("library (cells) {\n  nom_process : 1;\n  nom_temperature : 100;\n"
                            "  nom_voltage : 0.63;\n}\n")
    figures = tmp_path / "imp_mapper_ss_figures.tsv"
    figures.write_text(figures_text(cell_library))
    return tmp_path, figures


def write_views(folder, figures):
    paths = {}
    for side in views.SIDES:
        paths[side] = folder / f"imp_mapper_ss_{side}.lib"
        views.write_model(figures, side, paths[side])
    return paths


def groups_by_key(text):
    return {(pin, related, role): text[start:end] for pin, related, role, start, end in views.timing_groups(text)}


# ------------------------------------------------------------------------------
# Liberty writing
# ------------------------------------------------------------------------------

def test_models_differ_only_in_clock_to_output_arcs(block):
    folder, figures = block
    paths = write_views(folder, figures)
    early, late = (groups_by_key(paths[side].read_text()) for side in views.SIDES)
    assert set(early) == set(late)
    edges = [key for key in early if key[2] == "rising_edge"]
    assert sorted(edges) == [("odu_data[0]", "clk_core", "rising_edge"), ("odu_data[1]", "clk_core", "rising_edge")]
    for key in early:
        assert (early[key] == late[key]) == (key[2] != "rising_edge"), key
    assert ("odu_grant", "clk_core", "setup_rising") in early
    assert ("odu_grant", "clk_core", "hold_rising") in early
    assert ("rst_core_n", "clk_core", "hold_rising") not in early
    assert not any(pin in ("scan_en", "scan_out", "odu_unused") for pin, _, _ in early)


def test_min_arc_from_early_and_max_arc_from_late_arrival(block):
    folder, figures = block
    paths = write_views(folder, figures)
    for side, extreme in (("early", "min"), ("late", "max")):
        group = groups_by_key(paths[side].read_text())[("odu_data[1]", "clk_core", "rising_edge")]
        values = re.search(r'cell_rise\(load_table\)\s*{\s*values\("([^"]+)"\)', group).group(1)
        assert [float(value) for value in values.split(",")] == \
            [round(arrival(1, extreme, "rise", load), 3) for load in LOADS]
        slews = re.search(r'fall_transition\(load_table\)\s*{\s*values\("([^"]+)"\)', group).group(1)
        assert float(slews.split(",")[0]) == (10.0 if side == "early" else 11.0) + LOADS[0]


def test_library_names_buses_and_header(block):
    folder, figures = block
    paths = write_views(folder, figures)
    text = paths["early"].read_text()
    assert text.startswith("library (imp_mapper_ss_early) {")
    assert 'cell ("imp_mapper")' in text
    assert 'index_1("1.2500, 2.5000, 5.0000, 10.0000, 20.0000, 40.0000, 80.0000")' in text
    assert re.search(r'type \("odu_data"\) {[^}]*bit_from : 1;\s*bit_to : 0;', text)
    assert text.index('pin("odu_data[1]")') < text.index('pin("odu_data[0]")')
    assert "nom_voltage : 0.63;" in text
    assert "uncertainty" not in text
    assert paths["late"].read_text().startswith("library (imp_mapper_ss_late) {")


def test_clock_pins_carry_both_tree_paths_in_both_models(block):
    folder, figures = block
    paths = write_views(folder, figures)
    for side in views.SIDES:
        groups = groups_by_key(paths[side].read_text())
        assert re.search(r'cell_rise\(scalar\)\s*{\s*values\("190.952"\)',
                         groups[("clk_core", "", "min_clock_tree_path")])
        assert re.search(r'cell_fall\(scalar\)\s*{\s*values\("305.250"\)',
                         groups[("clk_core", "", "max_clock_tree_path")])


def test_same_figures_give_identical_libraries(block):
    folder, figures = block
    first = {side: path.read_bytes() for side, path in write_views(folder, figures).items()}
    copy = folder / "again"
    copy.mkdir()
    second = {side: path.read_bytes() for side, path in write_views(copy, figures).items()}
    assert first == second


@pytest.mark.parametrize("change, message", [
    (lambda text: text + "tree\tclk_core\n", "line not understood"),
    (lambda text: text.replace("min=", "least=", 1), "arrival not understood"),
    (lambda text: re.sub(r"output\todu_data\[0\]\t80[^\n]*\n", "", text), "no figures at"),
    (lambda text: re.sub(r"(output\todu_data\[0\]\t80[^\n]*)\tregister,clk_core,rise,fall,min=[\d.]+", r"\1", text),
     "lacks a delay"),
    (lambda text: text.replace("register,clk_core,rise,rise,max", "input,clk_core,rise,rise,max", 1),
     "input delay"),
    (lambda text: text.replace("input\todu_grant\t2.0564\tclk_core", "input\todu_grant\t2.0564\tseveral"),
     "several clocks"),
])
def test_bad_figures_write_nothing(block, change, message):
    folder, figures = block
    figures.write_text(change(figures.read_text()))
    out = folder / "model.lib"
    with pytest.raises(views.ModelError, match=message):
        views.write_model(figures, "early", out)
    assert not out.exists()


def test_writer_exits_nonzero_on_missing_figures(tmp_path, capsys):
    sys.argv = ["liberty_views.py", str(tmp_path / "absent.tsv"), "--side", "late", "--out", str(tmp_path / "x.lib")]
    with pytest.raises(SystemExit) as exit_info:
        views.main()
    assert exit_info.value.code == 1


# ------------------------------------------------------------------------------
# The check, with sessions that time the models by hand
# ------------------------------------------------------------------------------

def arc_value(text, pin, related, role, table, index=None):
    group = groups_by_key(text)[(pin, related, role)]
    values = re.search(rf'{table}\([^)]*\)\s*{{\s*values\("([^"]+)"\)', group).group(1).split(",")
    return float(values[index if index is not None else 0])


def port_slacks(setup, hold, early_arrival, late_arrival):
    """Slacks of the func budgets: odu_grant in at 455 ps, odu_data out at 365 ps, both min 0."""
    rows = ["port\todu_grant\tinput\t{:.3f}\t{:.3f}".format(PERIOD - 455 - max(setup), -max(hold))]
    for bit in (1, 0):
        rows.append("port\todu_data[{}]\toutput\t{:.3f}\t{:.3f}".format(
            bit, PERIOD - 365 - late_arrival[bit], early_arrival[bit]))
    rows += ["port\trst_core_n\tinput\t700.000\tnone", "port\todu_unused\tinput\tunread\tunread"]
    return rows


def fake_session(kind, corner, settings, out, log):
    lines = [f"clock\tclk_core\t{PERIOD:.3f}"]
    if kind == "flat":
        lines.append("insertion\tclk_core\t190.952\t296.128\t7046")
        lines += port_slacks(ODU_GRANT[:2], ODU_GRANT[2:],
                             {bit: min(arrival(bit, "min", rf, OUTPUT_LOAD) for rf in ("rise", "fall"))
                              for bit in (0, 1)},
                             {bit: max(arrival(bit, "max", rf, OUTPUT_LOAD) for rf in ("rise", "fall"))
                              for bit in (0, 1)})
    else:
        early = Path(settings["PORTS_LIB_EARLY"]).read_text()
        late = Path(settings["PORTS_LIB_LATE"]).read_text()
        index = LOADS.index(OUTPUT_LOAD)
        lines.append("insertion\tclk_core\t0.000\t0.000\t1")
        setup = [arc_value(late, "odu_grant", "clk_core", "setup_rising", table)
                 for table in ("rise_constraint", "fall_constraint")]
        hold = [arc_value(early, "odu_grant", "clk_core", "hold_rising", table)
                for table in ("rise_constraint", "fall_constraint")]
        lines += port_slacks(setup, hold,
                             {bit: min(arc_value(early, f"odu_data[{bit}]", "clk_core", "rising_edge", table, index)
                                       for table in ("cell_rise", "cell_fall")) for bit in (0, 1)},
                             {bit: max(arc_value(late, f"odu_data[{bit}]", "clk_core", "rising_edge", table, index)
                                       for table in ("cell_rise", "cell_fall")) for bit in (0, 1)})
    Path(out).write_text("\n".join(lines) + "\n")


@pytest.fixture
def views_folder(block, monkeypatch):
    folder, figures = block
    views_dir = folder / "views"
    views_dir.mkdir()
    write_views(views_dir, figures)
    (views_dir / "imp_mapper.v").write_text(
        "module imp_mapper (clk_core, odu_grant, rst_core_n, odu_unused, odu_data);\n"
        "  input clk_core;\n  input odu_grant;\n  input rst_core_n;\n  input odu_unused;\n"
        "  output [1:0] odu_data;\nendmodule\n")
    (views_dir / "imp_mapper.lef").write_text("MACRO imp_mapper\nEND imp_mapper\n")
    (views_dir / "imp_mapper_ss.spef").write_text("*SPEF\n")
    sdc = folder / "func.sdc"
    sdc.write_text("create_clock -name clk_core -period 914.286 [get_ports clk_core]\n"
                   "# ------------------------------------------------------------------------------\n"
                   "# Crossings\n")
    monkeypatch.setattr(check, "run_session", fake_session)
    return views_dir, sdc


def run_check(monkeypatch, capsys, views_dir, sdc, out, *extra):
    monkeypatch.setattr(sys, "argv", ["check_liberty_model.py", "--views", str(views_dir), "--out", str(out),
                                      "--corners", "ss", "--sdc", str(sdc), *map(str, extra)])
    with pytest.raises(SystemExit) as exit_info:
        check.main()
    return exit_info.value.code, capsys.readouterr().out


def test_check_passes_on_faithful_models(views_folder, monkeypatch, capsys, tmp_path):
    views_dir, sdc = views_folder
    code, report = run_check(monkeypatch, capsys, views_dir, sdc, tmp_path / "check")
    assert code == 0, report
    for figure in ("input setup", "input hold", "output max", "output min"):
        assert re.search(rf"^{figure}\s+\d+", report, re.M), figure
    assert "not judged" not in report
    assert "left out: 1 ports (rst_core_n), asynchronous reset" in report
    assert re.search(r"^clk_core\s+7046\s+191.0\s+191.0\s+296.1\s+296.1\s+9.1\s+ok$", report, re.M)
    assert "PLANTED" not in report


def test_planted_min_arc_from_late_arrival_fails(views_folder, monkeypatch, capsys, tmp_path):
    views_dir, sdc = views_folder
    case = CASES / "liberty_min_arc_late.json"
    code, report = run_check(monkeypatch, capsys, views_dir, sdc, tmp_path / "case", "--case", case)
    lines = report.strip().splitlines()
    assert code == 1, report
    assert lines[0].startswith("PLANTED CASE ") and lines[0].endswith(": this run must fail")
    assert lines[-1] == lines[0]
    assert re.search(r"^MISS  odu_data\[\d\] output min", report, re.M)
    assert not re.search(r"^MISS  \S+ (input setup|input hold|output max)", report, re.M)


def test_planted_shifted_arc_fails(views_folder, monkeypatch, capsys, tmp_path):
    views_dir, sdc = views_folder
    case = json.loads((CASES / "liberty_arc_shifted.json").read_text())
    case["pin"] = "odu_data[1]"
    path = tmp_path / "shifted.json"
    path.write_text(json.dumps(case))
    code, report = run_check(monkeypatch, capsys, views_dir, sdc, tmp_path / "case", "--case", path)
    assert code == 1, report
    assert re.search(r"^MISS  odu_data\[1\] output max", report, re.M)


def test_missing_library_cannot_check(views_folder, monkeypatch, capsys, tmp_path):
    views_dir, sdc = views_folder
    (views_dir / "imp_mapper_ss_early.lib").unlink()
    code, report = run_check(monkeypatch, capsys, views_dir, sdc, tmp_path / "check")
    assert code == 2
    assert "cannot check" in report


def test_crash_of_a_planted_run_is_not_caught_case(views_folder, monkeypatch, capsys, tmp_path):
    views_dir, sdc = views_folder

    def broken_session(*arguments):
        raise TypeError("session crashed")

    monkeypatch.setattr(check, "run_session", broken_session)
    case = CASES / "liberty_min_arc_late.json"
    code, report = run_check(monkeypatch, capsys, views_dir, sdc, tmp_path / "case", "--case", case)
    assert code == 2
    assert report.strip().splitlines()[-1].startswith("PLANTED CASE ")


def test_check_arc_only_in_one_model_is_a_miss(views_folder, monkeypatch, capsys, tmp_path):
    views_dir, sdc = views_folder
    late = views_dir / "imp_mapper_ss_late.lib"
    text = late.read_text()
    for pin, related, role, start, end in reversed(views.timing_groups(text)):
        if role == "hold_rising":
            text = text[:start] + text[end:]
    late.write_text(text)
    code, report = run_check(monkeypatch, capsys, views_dir, sdc, tmp_path / "check")
    assert code == 1
    assert "MISS  odu_grant hold_rising against clk_core: in one model only" in report


# ------------------------------------------------------------------------------
# Comparison rows
# ------------------------------------------------------------------------------

def table(ports):
    return ({"clk_core": PERIOD, "clk_fab": 2000.0}, ports, {})


def test_port_without_figure_is_a_miss(tmp_path):
    flat = table({"odu_data[0]": ("output", [100.0, 300.0]), "odu_grant": ("input", [50.0, 20.0])})
    model = table({"odu_data[0]": ("output", [100.5, "none"]), "odu_grant": ("input", [50.0, 20.0])})
    rows, _ = check.compare(flat, model, tmp_path / "compare.tsv")
    verdicts = {row[1]: row[7] for row in rows if row[0] == "odu_data[0]"}
    assert verdicts == {"output max": "ok", "output min": "no figure"}
    assert check.summary("ss", rows, []) == 1


def test_unread_input_needs_no_figure(tmp_path):
    flat = table({"ahb_haddr[0]": ("input", ["unread", "unread"])})
    model = table({"ahb_haddr[0]": ("input", ["none", "none"])})
    rows, _ = check.compare(flat, model, tmp_path / "compare.tsv")
    assert [row[7] for row in rows] == ["unread", "unread"]


def test_difference_over_tolerance_is_a_miss(tmp_path):
    flat = table({"odu_grant": ("input", [100.0, 20.0])})
    model = table({"odu_grant": ("input", [100.0 - 9.2, 20.0 + 9.1])})
    rows, _ = check.compare(flat, model, tmp_path / "compare.tsv")
    assert [row[7] for row in rows] == ["OVER", "ok"]


def test_unparsed_session_line_cannot_be_read(tmp_path):
    path = tmp_path / "flat_ss.tsv"
    path.write_text(f"clock\tclk_core\t{PERIOD}\nport\todu_grant\tinput\t1.0\n")
    with pytest.raises(check.CheckError, match="line not understood"):
        check.read_table(path)


def test_case_files_name_their_fault():
    for name in ("liberty_min_arc_late.json", "liberty_arc_shifted.json"):
        case = json.loads((CASES / name).read_text())
        assert case["name"] and case["library"] in views.SIDES
        assert case["change"] in ("late clock-to-output arcs", "shift")
