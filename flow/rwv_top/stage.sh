#!/usr/bin/env bash
# Content stamp of one rwv_top stage: the previous stage's stamp, every input
# file by content, and the settings in STAGE_SETTINGS.
# usage: stage.sh check|record NAME PREVIOUS_STAMP FILE...
# check keeps the digest that it computed, and record stores that one, so that
# a file edited while the stage runs makes the next run redo the stage.
set -euo pipefail

action=$1
name=$2
previous=$3
shift 3
stamp="$TOP_STAMPS/$name.sha256"

digest=$(
  {
    if [ -n "$previous" ]; then
      cat "$previous"
    fi
    for file in "$@"; do
      if [ ! -f "$file" ]; then
        echo "rwv_top $name: missing input $file" >&2
        exit 1
      fi
      printf '%s ' "$(basename "$file")"
      sha256sum < "$file"
    done
    printf '%s\n' "${STAGE_SETTINGS:-}"
  } | sha256sum | cut -d' ' -f1
)

case $action in
  check)
    if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
      echo "rwv_top $name: up to date"
      exit 0
    fi
    echo "rwv_top $name: inputs changed"
    rm -f "$stamp"
    mkdir -p "$TOP_STAMPS"
    echo "$digest" > "$stamp.pending"
    date +%s > "$stamp.start"
    exit 1
    ;;
  record)
    mv "$stamp.pending" "$stamp"
    # wall time of the stage, for the release run's record
    if [ -f "$stamp.start" ]; then
      seconds=$(( $(date +%s) - $(cat "$stamp.start") ))
      echo "rwv_top $name: done in $seconds s"
      echo "$(date -u +%FT%TZ) rwv_top $name $seconds" >> "$TOP_STAMPS/../stage_times.log"
      rm -f "$stamp.start"
    fi
    ;;
esac
