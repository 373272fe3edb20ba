#!/usr/bin/env bash
# the tools of the machine image that the make targets call; a missing one fails the caller
status=0
for command in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" >/dev/null; then
    echo "missing tool: $command"
    status=1
  fi
done
exit $status
