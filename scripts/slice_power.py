#!/usr/bin/env python3
"""The slice power typed in the top's configuration against the slice's run.

The top's sign-off counts each hardened slice with power.macro_mw.pmon_slice
of its configuration when the slice's own whole run does not pass. That
figure must be the power_mw of the slice's whole run of the same build, as
its report.json gives it, to the three decimals that the configuration
carries.

    slice_power.py SLICE_REPORT TOP_CONFIG
"""
import json
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        print("usage: slice_power.py SLICE_REPORT TOP_CONFIG", file=sys.stderr)
        return 2
    report_path, config_path = sys.argv[1:]
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, ValueError) as error:
        print(f"slice-power: FAIL {error}")
        return 1
    measured = report.get("figures", {}).get("power_mw")
    typed = config.get("power", {}).get("macro_mw", {}).get("pmon_slice")
    if report.get("name") != "pmon_slice":
        print(f"slice-power: FAIL {report_path} is the report of {report.get('name')}, not of pmon_slice")
        return 1
    if not isinstance(measured, (int, float)):
        print(f"slice-power: FAIL {report_path} gives no power_mw")
        return 1
    if not isinstance(typed, (int, float)):
        print(f"slice-power: FAIL {config_path} types no power.macro_mw.pmon_slice")
        return 1
    if abs(round(measured, 3) - typed) > 1e-9:
        print(f"slice-power: FAIL {config_path} types {typed} mW, the slice's run of this build gives {measured:.3f} mW")
        return 1
    print(f"slice-power: PASS {config_path} types {typed} mW, the slice's run of this build gives {measured:.3f} mW "
          f"(verdict {report.get('verdict')})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
