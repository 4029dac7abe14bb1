#!/usr/bin/env python3
# ============================================================================
# views_bad.py  Bad hand-off views, one edit each, that check_views.py must fail
# ============================================================================
# python3 views_bad.py VIEWS_DIR CASE_DIR NAME  builds CASE_DIR as VIEWS_DIR
# (links) with one file edited; python3 views_bad.py --list  names the cases,
# each with the check section and the words of the finding that must catch it.
# ============================================================================

import re
import sys
from pathlib import Path

D = "sisteron_lbist"


def sub(pattern, replacement, count=1, flags=re.M):
    def edit(text):
        new, done = re.subn(pattern, replacement, text, count=count, flags=flags)
        if done == 0:
            raise SystemExit(f"views_bad: '{pattern}' matches nothing")
        return new
    return edit


def drop_hold_arc(text):
    # The hold arc of hs_req_valid in the model
    start = text.index('pin("hs_req_valid")')
    arc = text.index("timing_type : hold_rising;", start)
    open_ = text.rindex("timing()", start, arc)
    depth, i = 0, text.index("{", open_)
    while True:
        depth += {"{": 1, "}": -1}.get(text[i], 0)
        i += 1
        if depth == 0:
            break
    return text[:open_] + text[i:]


CASES = {
    # name: (file, edit, section that must fail, words of its finding)
    "lef_pin_layer": (f"{D}.lef", sub(r"(PIN chain_si\[0\]\n(?:.*\n){3}\s*LAYER )M5", r"\1M4"), "lef", "chain_si[0]"),
    "lef_channel_blocked": (f"{D}.lef", sub(r"^(    LAYER M7 ;\n)", r"\1      RECT 1.000 10.000 2.000 20.000 ;\n"), "lef", "inside 1 reserved channels"),
    "lef_cover_gap": (f"{D}.lef", sub(r"^    LAYER M2 ;\n      RECT .*\n", ""), "lef", "M2:"),
    "lef_size": (f"{D}.lef", sub(r"SIZE 235.44 BY 117.72", "SIZE 235.44 BY 120.00"), "lef", "SIZE 235.44 BY 120.0"),
    "liberty_setup_off": (f"{D}_ss_0p63v_100c.lib",
                          sub(r'(timing_type : setup_rising;\n\s*rise_constraint\(scalar\) \{\n\s*values\(")([-\d.]+)',
                              lambda m: f"{m.group(1)}{float(m.group(2)) + 20:.5f}"), "liberty", "setup_rising rise"),
    "liberty_arc_missing": (f"{D}_tt_0p70v_25c.lib", drop_hold_arc, "liberty", "hs_req_valid hold_rising"),
    "liberty_name": (f"{D}_ff_0p77v_0c.lib", sub(r"^library \(\w+\)", f"library ({D}_FF)"), "liberty", "library sisteron_lbist_FF"),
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
    target.mkdir(parents=True, exist_ok=True)
    for path in source.iterdir():
        link = target / path.name
        if link.exists() or link.is_symlink():
            link.unlink()
        if path.name == edited:
            link.write_text(edit(path.read_text()))
        else:
            link.symlink_to(path.resolve())
    if not (target / edited).is_file() or (target / edited).is_symlink():
        raise SystemExit(f"views_bad: no {edited} in {source}")


if __name__ == "__main__":
    main()
