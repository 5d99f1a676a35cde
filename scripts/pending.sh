#!/bin/sh
set -eu
if [ $# -ne 1 ]; then
  echo "usage: $0 KEY" >&2
  exit 2
fi
key=$1

# A failed check of our own passes CI only while signoff/pending lists it with its figure.
if [ -f signoff/pending ] && row=$(grep -E "^$key[[:space:]]" signoff/pending); then
  echo "pending: $row"
  exit 0
fi
echo "$key failed, and signoff/pending does not list it" >&2
exit 1
