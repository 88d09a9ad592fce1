#!/bin/sh
# Content stamp of a flow stage: rewritten only when an input's content or a setting changed,
# so make can rebuild on the stamp's date. Arguments: STAMP then files and NAME=value settings.
set -u
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

for item in "$@"; do
  case $item in
    *=*)
      printf '%s\n' "$item"
      ;;
    *)
      if [ ! -f "$item" ]; then
        echo "stamp.sh: missing input $item" >&2
        exit 1
      fi
      sha256sum "$item"
      ;;
  esac
done > "$stamp.new" || exit 1

if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
