# moves one cell of the base layout's DEF one site east, as a rebuild that placed it elsewhere would
import re

path = "build/flow/results/asap7/amboseli_dpd/leakage/6_final.def"
text = open(path).read()
pattern = re.compile(r"(- _139354_ NAND2x1_ASAP7_75t_R \+ PLACED \( )(\d+) (\d+)")
match = pattern.search(text)
if not match:
    raise SystemExit("_139354_ not found in " + path)
x = int(match.group(2))
text = text[:match.start()] + match.group(1) + f"{x + 54} {match.group(3)}" + text[match.end():]
open(path, "w").write(text)
print(f"_139354_ moved from x = {x} to {x + 54}")
