# Sets or clears one of the project's own rows in tb/pending. Keys of the project's own checks have no colon,
# so that they never stand for a sign-off check. Other rows are kept as they are.
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["set", "clear"])
parser.add_argument("key")
parser.add_argument("text", nargs="?", default="")
parser.add_argument("--file", default="tb/pending")
arguments = parser.parse_args()

if ":" in arguments.key or not arguments.key.strip() or any(space in arguments.key for space in " \t"):
    sys.exit("pending: '%s' is not a key of the project's own checks" % arguments.key)
if arguments.action == "set" and not arguments.text.strip():
    sys.exit("pending: a row needs its figure and reason")

try:
    with open(arguments.file) as handle:
        rows = handle.read().splitlines()
except FileNotFoundError:
    rows = []

kept = [row for row in rows if row.split(None, 1)[:1] != [arguments.key]]
if arguments.action == "set":
    kept.append("%-28s %s" % (arguments.key, arguments.text.strip()))
with open(arguments.file, "w") as handle:
    handle.write("".join(row + "\n" for row in kept))
