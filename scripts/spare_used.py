#!/usr/bin/env python3
"""Prints the spares that a level's sign-off configuration lists as used: the except list
of its [frozen] table, one name a line, nothing without the table."""
import sys
import tomllib

if len(sys.argv) != 2:
    raise SystemExit("usage: spare_used.py signoff/LEVEL.toml")
with open(sys.argv[1], "rb") as handle:
    configuration = tomllib.load(handle)
frozen = configuration.get("frozen", {})
names = frozen.get("except", [])
if not isinstance(names, list) or not all(isinstance(name, str) for name in names):
    raise SystemExit("spare_used: [frozen] except in %s is not a list of names" % sys.argv[1])
for name in names:
    print(name)
