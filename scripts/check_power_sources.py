#!/usr/bin/env python3
"""Compare the bump feed points in a sign-off configuration with those the power grid stage wrote."""
import argparse
import sys
import tomllib


def read_sources(path, section):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"power sources: FAIL, cannot read {path}: {error}")
    if section:
        data = data.get(section, {})
    sources = data.get("sources")
    if not sources:
        sys.exit(f"power sources: FAIL, {path} has no sources")
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration with [power] sources")
    parser.add_argument("generated", help="power_sources.toml of the power grid stage")
    args = parser.parse_args()

    committed = read_sources(args.config, "power")
    generated = read_sources(args.generated, None)
    failed = False
    for net in sorted(set(committed) | set(generated)):
        ours = committed.get(net, [])
        built = generated.get(net, [])
        if ours == built:
            print(f"power sources: {net} has {len(ours)} feed points, as built")
        else:
            failed = True
            missing = [point for point in built if point not in ours]
            extra = [point for point in ours if point not in built]
            print(f"power sources: FAIL {net}: {len(ours)} committed, {len(built)} built, "
                  f"{len(missing)} missing, {len(extra)} not in the grid (first: {(missing + extra)[:1]})")
    if failed:
        sys.exit(1)
    print("power sources: PASS")


if __name__ == "__main__":
    main()
