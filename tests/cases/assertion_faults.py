#!/usr/bin/env python3
"""Copies of the RTL, each with one fault that a design assertion must catch.

    assertion_faults.py RTL_DIR OUT_DIR    writes OUT_DIR/NAME/ for each fault
    assertion_faults.py --list             prints each fault's name, bench run and assertion
"""
import pathlib
import shutil
import sys

# fault: (file, text, replacement, run, what goes wrong)
FAULTS = {
    "no_second_macro": (
        "top_collapse.sv",
        "localparam int LINE_MACROS = TOP_LEVEL >= 3 ? 2 : 1;",
        "localparam int LINE_MACROS = 1;",
        "workload",
        "one line macro, while level 3 still goes to the second",
    ),
    "band_phases": (
        "top_collapse.sv",
        "    band_granted = '0;\n",
        "    band_granted = {1'b0, coarse_request[1]};\n",
        "workload",
        "the level-2 macro takes a band write in every cycle that the collapse uses it",
    ),
    "source_rows_in_order": (
        "top_collapse_coarse.sv",
        "next_source_count[job] <= '0;",
        "next_source_count[job] <= COUNT_WIDTH'(1);",
        "workload",
        "a coarse level's count of source rows done leaves reset at 1",
    ),
    "write_phase": (
        "top_collapse_coarse.sv",
        "assign r_write = sum_valid && sum_x == 3'd6;",
        "assign r_write = sum_valid && sum_x == 3'd5;",
        "workload",
        "R_k words are written one cycle early",
    ),
    "fine_source_rows_in_order": (
        "top_collapse_fine.sv",
        "next_source_count <= '0;",
        "next_source_count <= COUNT_WIDTH'(1);",
        "workload",
        "the level-0 count of R_1 rows done leaves reset at 1",
    ),
    "no_overflow": (
        "top_collapse_fine.sv",
        "reserved_after_pop <= RESERVE_WIDTH'(SKID_DEPTH - PIXELS_PER_WORD)",
        "reserved_after_pop <= RESERVE_WIDTH'(SKID_DEPTH)",
        "ready_holds",
        "a chunk starts without room in the skid buffer for its eight pixels",
    ),
    "fine_read_phase": (
        "top_collapse_fine.sv",
        "assign fine_read = running && run_frame != '0 && phase == 3'd1;",
        "assign fine_read = running && run_frame != '0 && phase == 3'd0;",
        "workload",
        "B_0 reads one phase early",
    ),
    "one_level1_access": (
        "top_store.sv",
        "assign level1_granted = level1_pending && (next_phase == 3'd1 || next_phase == 3'd4 || next_phase == 3'd6);",
        "assign level1_granted = level1_pending && (next_phase == 3'd1 || next_phase == 3'd4 || next_phase == 3'd5);",
        "workload",
        "B_1 band writes take the phase of the level-0 row a reads",
    ),
    "no_overwrite": (
        "top_store.sv",
        "assign fine_granted = fine_pending && next_phase != 3'd2 && !fine_read;",
        "assign fine_granted = fine_pending && next_phase == 3'd4 && !fine_read;",
        "workload",
        "a B_0 word is written at one phase of the slot only, so it can wait seven cycles",
    ),
}

# where each fault's assertion stands, as the simulator names it below the top
SCOPE = {
    "no_second_macro": "u_collapse.g_no_second.no_second_macro",
    "band_phases": "u_collapse.band_phases",
    "source_rows_in_order": "u_collapse.u_coarse.g_level[0].source_rows_in_order",
    "write_phase": "u_collapse.u_coarse.write_phase",
    "fine_source_rows_in_order": "u_collapse.u_fine.source_rows_in_order",
    "no_overflow": "u_collapse.u_fine.u_skid.no_overflow",
    "fine_read_phase": "u_collapse.u_store.fine_read_phase",
    "one_level1_access": "u_collapse.u_store.one_level1_access",
    "no_overwrite": "u_collapse.u_store.u_fine_writer.no_overwrite",
}

if sys.argv[1:] == ["--list"]:
    for name, fault in FAULTS.items():
        print(name, fault[3], SCOPE[name])
    sys.exit(0)

source, out = (pathlib.Path(argument) for argument in sys.argv[1:3])
shutil.rmtree(out, ignore_errors=True)
for name, (file, text, replacement, run, what) in FAULTS.items():
    target = out / name
    shutil.copytree(source, target)
    path = target / file
    content = path.read_text()
    count = content.count(text)
    if count != 1:
        sys.exit(f"{path}: {count} copies of the text for {name}, expected 1")
    path.write_text(content.replace(text, replacement))
    print(f"{target}: {what}")
