#!/usr/bin/env python3
# ============================================================================
# signoff_figures.py  Sign-off figures of several revisions side by side
# ============================================================================

"""Reads the report.json that a sign-off run writes into its --out folder,
for each revision named as COLUMN=PATH, and prints one reStructuredText
table of the figures that a run record compares. It only lays out what the
sign-off command measured: a missing file, figure or drop line stops it, so
that no cell is left blank or guessed. SLVT share, path skew and the worst
paths by unit come from the project's own scripts and are not in it.

    python3 scripts/signoff_figures.py Base=build/signoff/loach_ptm/report.json \\
        Grade=build/signoff/loach_ptm_g1200/report.json
"""

import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def figure(report, name):
    figures = report.get("figures", {})
    if name not in figures or figures[name] is None:
        raise Missing(f"{report.get('name', '?')}: no figure {name}")
    return figures[name]


def ps(report, name):
    return f"{figure(report, name) * 1000:+.1f}"


def drop(report, rail):
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name") == f"drop/{rail}":
            match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if match:
                return f"{float(match.group(1)):.3f}%"
            raise Missing(f"{report.get('name', '?')}: drop/{rail} line not read: {item.get('text')!r}")
    raise Missing(f"{report.get('name', '?')}: no drop/{rail} item")


def count(value):
    return f"{int(round(value)):,}"


ROWS = [
    ("Verdict", lambda r: r["verdict"] + (" (--release)" if r.get("release") else "")),
    ("clk_core period (ps)", lambda r: f"{figure(r, 'period_clk_core_ns') * 1000:.0f}"),
    ("Setup at SS, func (ps)", lambda r: ps(r, "setup_slack_func_SS_ns")),
    ("Setup at SS, shift (ps)", lambda r: ps(r, "setup_slack_shift_SS_ns")),
    ("Hold at SS, func (ps)", lambda r: ps(r, "hold_slack_func_SS_ns")),
    ("Hold at TT, func (ps)", lambda r: ps(r, "hold_slack_func_TT_ns")),
    ("Hold at FF, func (ps)", lambda r: ps(r, "hold_slack_func_FF_ns")),
    ("Hold, worst over modes (ps)", lambda r: ps(r, "hold_slack_ns")),
    ("Clock skew (ps)", lambda r: f"{figure(r, 'clock_skew_ns') * 1000:.1f}"),
    ("Port registers from mean (ps)", lambda r: f"{figure(r, 'port_skew_ns') * 1000:.1f}"),
    ("Clock pin slew at TT (ps)", lambda r: f"{figure(r, 'clock_slew_ps'):.1f}"),
    ("Static drop VDD", lambda r: drop(r, "VDD")),
    ("Static drop VSS", lambda r: drop(r, "VSS")),
    ("Power on the workload (mW)", lambda r: f"{figure(r, 'power_mw'):.2f}"),
    ("Synthesized cells", lambda r: count(figure(r, "synth_cells"))),
    ("Placed cells", lambda r: count(figure(r, "placed_cells"))),
    ("Cell area (um2)", lambda r: f"{figure(r, 'cell_area_um2'):,.2f}"),
    ("Utilization (sign-off)", lambda r: f"{figure(r, 'utilisation_pct'):.2f}%"),
    ("Wire length (um)", lambda r: f"{figure(r, 'wire_length_um'):,.1f}"),
    ("Vias", lambda r: count(figure(r, "vias"))),
    ("Throughput per chain (MS/s)",
     lambda r: f"{figure(r, 'bench_ch0_msps'):,.1f} / {figure(r, 'bench_ch1_msps'):,.1f}"),
    ("Latency, amplitude / phase",
     lambda r: f"{figure(r, 'bench_ch0_amp_latency'):.0f} / {figure(r, 'bench_ch0_phase_latency'):.0f}"),
]


def table(columns):
    cells = [[label] + [row(report) for _, report in columns] for label, row in ROWS]
    header = ["Figure"] + [name for name, _ in columns]
    widths = [max(len(line[index]) for line in cells + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in cells]
    lines.append(rule)
    return "\n".join(lines)


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    columns = []
    for argument in arguments:
        name, path = argument.split("=", 1)
        if not Path(path).is_file():
            print(f"signoff_figures: {path} does not exist", file=sys.stderr)
            return 1
        try:
            columns.append((name, json.loads(Path(path).read_text())))
        except json.JSONDecodeError as error:
            print(f"signoff_figures: {path} is not JSON: {error}", file=sys.stderr)
            return 1
    try:
        print(table(columns))
    except (Missing, KeyError, TypeError, ValueError) as error:
        print(f"signoff_figures: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
