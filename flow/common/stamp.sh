#!/bin/sh
# Stage input key

# Write the sums of the named files and the NAME=VALUE settings to the key
# file, and touch it only when they differ from the last run, so that make
# redoes a stage on a change of content and never on a change of date alone.
key=$1
shift
{
  for item in "$@"; do
    case $item in
      *=*) printf '%s\n' "$item" ;;
      *) sha256sum "$item" || exit 1 ;;
    esac
  done
} > "$key.new" || exit 1
if cmp -s "$key.new" "$key"; then
  rm -f "$key.new"
else
  mv "$key.new" "$key"
  echo "stage key changed: $key"
fi
