import argparse
import sys
from pathlib import Path

import yaml

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tb" / "top"))

from model import cases                                  # noqa: E402
import scenario                                          # noqa: E402


def host_section(path):
    with open(path) as source:
        host = yaml.safe_load(source).get("host")
    if not host or not host.get("steps"):
        raise SystemExit(f"{path}: no host steps")
    return host


def main():
    parser = argparse.ArgumentParser(description="smoke case and run with host steps added")
    parser.add_argument("command", choices=("case", "prepare"))
    parser.add_argument("--scenario", default="smoke")
    parser.add_argument("--host", required=True, type=Path)
    parser.add_argument("--case-dir", required=True, type=Path)
    parser.add_argument("--run-dir", type=Path)
    args = parser.parse_args()

    host = host_section(args.host)
    name = scenario.CASES[args.scenario]

    # The case and the run are those of the scenario, with the host section
    # merged in, so the lanes stay exactly as in the RTL run of the scenario.
    if args.command == "case":
        config = cases.load(name)
        if "host" in config:
            raise SystemExit(f"case {name} has a host section of its own")
        config["host"] = host
        cases.write_case(config, args.case_dir)
        return

    if args.run_dir is None:
        raise SystemExit("prepare needs --run-dir")
    load_yaml = scenario.load_yaml

    def with_host(case):
        config = load_yaml(case)
        config["host"] = host
        return config

    scenario.load_yaml = with_host
    scenario.prepare(args.scenario, args.case_dir.resolve(), args.run_dir.resolve())


if __name__ == "__main__":
    main()
