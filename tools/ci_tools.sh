#!/bin/bash
# Every installed tool that the tests call, with its version.
status=0
for tool in gatesyn laypnr eqcheck poppy openroad signoff; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
for tool in gatesyn laypnr eqcheck; do
    command -v "$tool" > /dev/null && echo "$tool $("$tool" --version 2>&1 | head -n 1)"
done
echo "PDK_ROOT=${PDK_ROOT:-unset} FLOW_HOME=${FLOW_HOME:-unset}"
if [ ! -d "${PDK_ROOT:-/nonexistent}/ihp-sg13g2" ]; then
    echo "missing kit: ihp-sg13g2 under PDK_ROOT"
    status=1
fi
exit $status
