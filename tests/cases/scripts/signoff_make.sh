#!/usr/bin/env bash
# Stand-in for make in the negative case of scripts/signoff.sh: the xsim target fails, every other passes.
for word in "$@"; do
  if [ "$word" = xsim ]; then
    echo "xsim: failed, as this case asks"
    exit 1
  fi
done
echo "make $*: passed"
