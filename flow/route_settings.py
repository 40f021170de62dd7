#!/usr/bin/env python3
"""Store router2 settings in a placed nextpnr-ecp5 design before it is routed.

nextpnr-ecp5 reads router2's congestion settings only from the design's
stored settings, which also override the command line when a placed design
is loaded again, so they are written into the placed JSON here.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed", help="JSON written by nextpnr-ecp5 --no-route --write")
    parser.add_argument("--check", action="store_true",
                        help="only check that a design written by nextpnr-ecp5 holds the settings")
    parser.add_argument("settings", nargs="+", help="NAME=VALUE, NAME under router2/")
    args = parser.parse_args()

    wanted = {}
    for item in args.settings:
        name, sep, value = item.partition("=")
        if not sep or not name.startswith("router2/") or not value:
            sys.exit(f"route_settings.py: '{item}' is not router2/NAME=VALUE")
        try:
            float(value)
        except ValueError:
            sys.exit(f"route_settings.py: '{item}' has no number")
        wanted[name] = value

    with open(args.placed) as handle:
        design = json.load(handle)
    tops = [module for module in design.get("modules", {}).values() if "settings" in module]
    if len(tops) != 1:
        sys.exit(f"route_settings.py: {args.placed} has {len(tops)} modules with settings, expected 1")
    settings = tops[0]["settings"]
    if settings.get("router") != "router2":
        sys.exit(f"route_settings.py: {args.placed} is set for router '{settings.get('router')}', not router2")
    if args.check:
        wrong = [f"{name}={settings.get(name)}" for name, value in wanted.items()
                 if name not in settings or float(settings[name]) != float(value)]
        if wrong:
            sys.exit(f"route_settings.py: {args.placed} was routed with " + ", ".join(wrong)
                     + ", not the settings of the flow")
        print(f"route_settings.py: {args.placed} holds " + ", ".join(f"{name}={value}" for name, value in wanted.items()))
        return
    settings.update(wanted)

    with open(args.placed, "w") as handle:
        json.dump(design, handle)
    print("route_settings.py: " + ", ".join(f"{name}={value}" for name, value in wanted.items()))


if __name__ == "__main__":
    main()
