import re
import sys
from pathlib import Path

views, bad, top, port, pin_name, slack_port = Path(sys.argv[1]), Path(sys.argv[2]), *sys.argv[3:7]

# LIBERTY WITHOUT AN OUTPUT'S ARCS
# Every timing group of the output pin goes, so the shell has no path to it.
text = (views / f"{top}_typ.lib").read_text()
start = text.index(f'    pin("{port}") {{')
end = text.index("\n    }\n", start)
pin = text[start:end]
stripped = re.sub(r"\n      timing\(\) \{\n.*?\n      \}(?=\n|\Z)", "", pin, flags=re.S)
if stripped == pin or "timing()" in stripped:
    sys.exit(f"the timing groups of pin {port} were not all removed")
(bad / f"{top}_typ.lib").write_text(text[:start] + stripped + text[end:])

# LEF WITH A PIN RENAMED
text = (views / f"{top}.lef").read_text()
renamed, count = re.subn(rf"\n  PIN {re.escape(pin_name)}\n(.*?)\n  END {re.escape(pin_name)}\n",
                         lambda match: f"\n  PIN {pin_name}_renamed\n{match.group(1)}\n  END {pin_name}_renamed\n",
                         text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"no LEF pin {pin_name}")
(bad / f"{top}.lef").write_text(renamed)

# PORT REPORT WITH A SETUP SLACK MOVED
# 0.1 ns looser at the slow corner, as if the report had counted that budget
# from another clock arrival than flat timing does.
text = (views / "reports" / "ports_slow.txt").read_text()
line = re.search(rf"^{re.escape(slack_port)}\s+out\s+(\S+)\s+(\S+)$", text, re.M)
if not line:
    sys.exit(f"no output {slack_port} in the slow port report")
moved = f"{slack_port:<18} {'out':<6} {float(line.group(1)) + 0.1:10.4f} {line.group(2):>10}"
(bad / "reports" / "ports_slow.txt").write_text(text[:line.start()] + moved + text[line.end():])

print(f"{bad}: {port} lost {pin.count('timing()')} timing groups in the typical Liberty, {pin_name} is {pin_name}_renamed in the LEF, "
      f"{slack_port} setup is 0.1 ns looser in the slow port report")
