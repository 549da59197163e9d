#!/usr/bin/env bash
# The team's tools and the open tools that the make files call; none comes from a package, so a missing one stops CI
status=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator klayout; do
    if ! command -v "$tool" > /dev/null; then
        echo "ci: $tool is not installed on this machine" >&2
        status=1
    fi
done
exit $status
