#!/usr/bin/env python3
"""Writes a scratch sign-off configuration that reads power over another span of the workload run."""
import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration, such as signoff/spearmint_compact.toml")
    parser.add_argument("from_ns", type=float)
    parser.add_argument("to_ns", type=float)
    parser.add_argument("out", help="folder for the scratch configuration")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    common = pathlib.Path("signoff/spearmint_common.toml").read_text()
    span, count = re.subn(r'^from_ns = .*\nto_ns = .*$', f"from_ns = {args.from_ns:.0f}\nto_ns = {args.to_ns:.0f}",
                          common, flags=re.M)
    if count != 1:
        raise SystemExit("span_config.py: no power span in signoff/spearmint_common.toml")
    (out / "spearmint_common.toml").write_text(span)

    config = pathlib.Path(args.config)
    text, count = re.subn(r'^include = "signoff/spearmint_common.toml"$', f'include = "{out}/spearmint_common.toml"',
                          config.read_text(), flags=re.M)
    if count != 1:
        raise SystemExit(f"span_config.py: {config} does not include the common settings")
    (out / config.name).write_text(text)
    print(out / config.name)


if __name__ == "__main__":
    main()
