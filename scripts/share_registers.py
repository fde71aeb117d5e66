import os
from pyosys import libyosys as ys

design = ys.Design()
ys.run_pass(os.environ["SHARE_READ"], design)
kept = os.environ.get("SHARE_KEEP", "").split()
module = design.top_module()

first = module.wire(ys.IdString("\\first"))
if first is None:
    raise SystemExit("the miter has no register named first")
checking = module.LogicNot(ys.IdString("$share_checking"), ys.SigSpec(first))

# PAIR THE REGISTERS BY NAME
# Each register of the mutated copy outside the kept list is read from its original, and its own
# flops become a shadow whose value must equal the original's from the second cycle on. This is the
# induction step of "the pair's registers are equal", and it lets one set of logic stand for both
# copies, which the solver could not prove equal on its own. Run by yosys -y.
shared = 0
separate = 0
for cell in list(module.selected_cells()):
    if not cell.is_builtin_ff():
        continue
    q = cell.getPort(ys.IdString("\\Q"))
    bits = q.to_sigbit_vector()
    names = {bit.wire.name.str() for bit in bits if bit.wire is not None}
    if len(names) != 1:
        raise SystemExit(f"register {cell.name.str()} drives {len(names)} wires")
    name = names.pop()
    if not name.startswith("\\mutated_"):
        continue
    if name[1:] in kept:
        separate += len(bits)
        continue
    partner = module.wire(ys.IdString("\\original_" + name[len("\\mutated_"):]))
    if partner is None:
        raise SystemExit(f"register {name[1:]} has no original")
    original = ys.SigSpec()
    for bit in bits:
        original.append(ys.SigSpec(partner, bit.offset, 1))

    shadow = module.addWire(ys.IdString(f"\\shadow.{name[1:]}.{bits[0].offset}"), len(bits))
    cell.setPort(ys.IdString("\\Q"), ys.SigSpec(shadow))
    module.connect(q, original)

    same = module.Eq(ys.IdString(f"$share_same.{name[1:]}.{bits[0].offset}"), ys.SigSpec(shadow), original)
    module.addAssert(ys.IdString(f"$share_next.{name[1:]}.{bits[0].offset}"), same, checking)
    shared += len(bits)

if shared == 0:
    raise SystemExit("no mutated register found")
print(f"shared register bits: {shared}, kept apart: {separate}")

# An index past the last row of an array reads an unknown value, which the solvers take as free.
# Once both copies read the same registers their reads are merged into one, so that the copies
# read the same unknown value there.
ys.run_pass("opt_clean; opt_merge; opt_clean", design)
ys.run_pass(f"write_rtlil {os.environ['SHARE_OUTPUT']}", design)
