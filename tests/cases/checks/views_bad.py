#!/usr/bin/env python3
# ============================================================================
# views_bad.py  Bad hand-off views, one edit each, that check_views.py must fail
# ============================================================================
# python3 views_bad.py VIEWS_DIR CASE_DIR NAME  builds CASE_DIR as VIEWS_DIR
# (links) with one file edited or left out; python3 views_bad.py --list  names
# the cases, each with the check section and the words of the finding that
# must catch it.
# ============================================================================

import re
import sys
from pathlib import Path

D = "sisteron_lbist"


def sub(pattern, replacement, count=1, flags=re.M):
    def edit(text, source):
        new, done = re.subn(pattern, replacement, text, count=count, flags=flags)
        if done == 0:
            raise SystemExit(f"views_bad: '{pattern}' matches nothing")
        return new
    return edit


def drop_arc(pin, timing_type):
    def edit(text, source):
        start = text.index(f'pin("{pin}")')
        arc = text.index(f"timing_type : {timing_type};", start)
        open_ = text.rindex("timing()", start, arc)
        depth, i = 0, text.index("{", open_)
        while True:
            depth += {"{": 1, "}": -1}.get(text[i], 0)
            i += 1
            if depth == 0:
                break
        return text[:open_] + text[i:]
    return edit


def shift_table(pin, table, delta):
    def edit(text, source):
        start = text.index(f'pin("{pin}")')
        values = text.index('values("', text.index(f"{table}(", start)) + len('values("')
        end = text.index('"', values)
        shifted = ",".join(f"{float(v) + delta:.5f}" for v in text[values:end].split(","))
        return text[:values] + shifted + text[end:]
    return edit


def late_as_min(library):
    # The late figures under the min model's name
    def edit(text, source):
        late = (source / f"{library}.lib").read_text()
        return re.sub(r"^library \((\w+)\)", r"library (\1_min)", late, count=1, flags=re.M)
    return edit


def at_pin_load_alone(load):
    # Clock-to-output tables that give the port's figure at the load alone,
    # so that OpenSTA, adding the pin's own capacitance, reads them late
    def edit(text, source):
        lines = text.split("\n")
        own, index, edited = None, None, 0
        for number, line in enumerate(lines):
            if re.match(r"\s*pin\(", line):
                own = None
            match = re.match(r"\s*capacitance : ([\d.]+);", line)
            if match and "direction : output;" in lines[number - 1]:
                own = float(match.group(1))
            match = re.match(r'\s*index_1\("([^"]+)"\);', line)
            if match:
                index = [float(v) for v in match.group(1).split(",")]
            match = re.match(r'(\s*values\(")([^"]+)("\);)', line)
            if match and own is not None and re.match(r"\s*cell_(rise|fall)\(", lines[number - 2]):
                values = [float(v) for v in match.group(2).split(",")]
                shift = interpolate(index, values, load + own) - interpolate(index, values, load)
                lines[number] = match.group(1) + ",".join(f"{v + shift:.5f}" for v in values) + match.group(3)
                edited += 1
        if edited == 0:
            raise SystemExit("views_bad: no clock-to-output table of an output pin")
        return "\n".join(lines)
    return edit


def interpolate(index, values, x):
    i = max(1, min(len(index) - 1, next((k for k, v in enumerate(index) if v >= x), len(index) - 1)))
    return values[i - 1] + (values[i] - values[i - 1]) * (x - index[i - 1]) / (index[i] - index[i - 1])


def removed(text, source):
    return None


CASES = {
    # name: (file, edit, section that must fail, words of its finding)
    "lef_pin_layer": (f"{D}.lef", sub(r"(PIN chain_si\[0\]\n(?:.*\n){3}\s*LAYER )M5", r"\1M4"), "lef", "chain_si[0]"),
    "lef_channel_blocked": (f"{D}.lef", sub(r"^(    LAYER M7 ;\n)", r"\1      RECT 1.000 10.000 2.000 20.000 ;\n"), "lef", "inside 1 reserved channels"),
    "lef_cover_gap": (f"{D}.lef", sub(r"^    LAYER M2 ;\n      RECT .*\n", ""), "lef", "M2:"),
    "lef_size": (f"{D}.lef", sub(r"SIZE 235.44 BY 117.72", "SIZE 235.44 BY 120.00"), "lef", "SIZE 235.44 BY 120.0"),
    "liberty_setup_off": (f"{D}_ss_0p63v_100c.lib",
                          sub(r'(timing_type : setup_rising;\n\s*rise_constraint\(scalar\) \{\n\s*values\(")([-\d.]+)',
                              lambda m: f"{m.group(1)}{float(m.group(2)) + 20:.5f}"), "liberty", "setup_rising rise"),
    "liberty_arc_missing": (f"{D}_tt_0p70v_25c.lib", drop_arc("hs_req_valid", "hold_rising"), "liberty",
                            "hs_req_valid hold_rising"),
    "liberty_name": (f"{D}_ff_0p77v_0c.lib", sub(r"^library \(\w+\)", f"library ({D}_FF)"), "liberty", "library sisteron_lbist_FF"),
    "liberty_early_off": (f"{D}_ss_0p63v_100c_min.lib", shift_table("hs_req_ready", "cell_rise", 20.0), "liberty",
                          "SS min: hs_req_ready rising_edge rise"),
    "liberty_early_is_late": (f"{D}_tt_0p70v_25c_min.lib", late_as_min(f"{D}_tt_0p70v_25c"), "liberty",
                              "TT min: an arc differs from sign-off's port timing"),
    "liberty_early_arc_missing": (f"{D}_ss_0p63v_100c_min.lib", drop_arc("scan_out[3]", "rising_edge"), "liberty",
                                  "SS min: 1 budgeted arcs missing, e.g. ['scan_out[3] rising_edge']"),
    "liberty_late_at_load": (f"{D}_ss_0p63v_100c.lib", at_pin_load_alone(5.0), "liberty",
                             "SS: OpenSTA reads"),
    "liberty_min_missing": (f"{D}_ff_0p77v_0c_min.lib", removed, "liberty", "FF: no sisteron_lbist_ff_0p77v_0c_min.lib"),
    "signoff_slack_off": (f"{D}_SS_signoff_ports.tsv",
                          sub(r"^(output_late\tcg_en\[0\]\tclk\trise\tmax\t)([-\d.]+)",
                              lambda m: f"{m.group(1)}{float(m.group(2)) + 5:.3f}"), "liberty", "cg_en[0] max"),
    "netlist_cell_missing": (f"{D}_pg.v", sub(r"^ TAPCELL\w* \S+ \(.*?\);\n", "", flags=re.M | re.S), "netlist", "TAPCELL"),
    "spef_design": (f"{D}_TT.spef", sub(r'^\*DESIGN "\w+"', '*DESIGN "other"'), "spef", "no design sisteron_lbist"),
    "sdc_budget_changed": (f"{D}_func.sdc", sub(r"^set_input_delay 320\.0000 ", "set_input_delay 300.0000 "), "sdc", "chain_so[0]"),
    "sdc_case_missing": (f"{D}_shift.sdc", sub(r"^set_case_analysis 1 \[get_ports \{scan_en\}\]\n", ""), "sdc", "scan_en not held at 1"),
}


def main():
    if sys.argv[1:] == ["--list"]:
        for name, (_, _, section, words) in CASES.items():
            print(name, section, words)
        return
    source, target, name = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    edited, edit, _, _ = CASES[name]
    if not (source / edited).is_file():
        raise SystemExit(f"views_bad: no {edited} in {source}")
    target.mkdir(parents=True, exist_ok=True)
    for path in source.iterdir():
        link = target / path.name
        if link.exists() or link.is_symlink():
            link.unlink()
        if path.name != edited:
            link.symlink_to(path.resolve())
            continue
        text = edit(path.read_text(), source)
        if text is not None:
            link.write_text(text)


if __name__ == "__main__":
    main()
