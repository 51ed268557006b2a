"""Merge timing views written at several input transitions into one view whose input checks are
tables over the constrained pin's transition. Run by flow/stages/abstract.tcl.

python3 view_slew_tables.py [--derates FILE] OUT SLEW=FILE SLEW=FILE ...
    (slews in the views' time unit, rising)

Every view must be line for line the same except the values of scalar setup and hold
constraints; any other difference, or none of those constraints, is an error.

With --derates, FILE has lines 'PIN setup|hold SLEW ADDED' (ps) that flow/stages/abstract.tcl
measured, and ADDED is added to that pin's check of that kind in the view at SLEW. A check in
the views without its line at every slew, or a line whose pin has no such check, is an error."""
import re
import sys

arguments = sys.argv[1:]
derates = None
if arguments[:1] == ["--derates"]:
    if len(arguments) < 2:
        sys.exit("view_slew_tables: --derates needs a file")
    derates = {}
    for number, line in enumerate(open(arguments[1]), 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("setup", "hold"):
            sys.exit("view_slew_tables: %s line %d is not 'PIN setup|hold SLEW ADDED'" % (arguments[1], number))
        try:
            key = (fields[0], fields[1], float(fields[2]))
            derates[key] = float(fields[3])
        except ValueError:
            sys.exit("view_slew_tables: %s line %d has no number where one belongs" % (arguments[1], number))
    if not derates:
        sys.exit("view_slew_tables: %s is empty" % arguments[1])
    arguments = arguments[2:]
if len(arguments) < 1:
    sys.exit("view_slew_tables: give OUT and two or more SLEW=FILE pairs")
out_path, pairs = arguments[0], arguments[1:]
views = sorted(((float(pair.split("=", 1)[0]), pair.split("=", 1)[1]) for pair in pairs))
if len(views) < 2:
    sys.exit("view_slew_tables: give two or more SLEW=FILE pairs")
slews = [slew for slew, _ in views]
texts = [open(path).read().split("\n") for _, path in views]
if len({len(text) for text in texts}) != 1:
    sys.exit("view_slew_tables: the views differ in length")

template = "input_transition_check"
index = ", ".join("%.5f" % slew for slew in slews)
out, tables, pending_header, rounded = [], 0, None, 0
constraint = re.compile(r"^(\s*)(rise_constraint|fall_constraint)\(scalar\) \{$")
value = re.compile(r'^(\s*)values\("([-0-9.eE+]+)"\);$')
in_check, check_type, pin_name = False, None, None
used = set()
for number, lines in enumerate(zip(*texts), 1):
    line = lines[0]
    found = re.match(r'^\s*pin\("?([^")]+)"?\)\s*\{', line)
    if found:
        pin_name = found.group(1)
    found = re.match(r"^\s*timing_type\s*:\s*(\S+)\s*;", line)
    if found:
        check_type = found.group(1)
    if pending_header is not None:
        match = [value.match(each) for each in lines]
        if not all(match):
            sys.exit("view_slew_tables: line %d is no scalar value" % number)
        indent = match[0].group(1)
        values = [float(each.group(2)) for each in match]
        if derates is not None:
            kind = check_type.split("_")[0]
            for position, slew in enumerate(slews):
                key = (pin_name, kind, slew)
                if key not in derates:
                    sys.exit("view_slew_tables: no derate measured for the %s check of %s at %g" % (kind, pin_name, slew))
                values[position] += derates[key]
                used.add(key)
        out.append(pending_header)
        out.append('%sindex_1("%s");' % (indent, index))
        out.append('%svalues("%s");' % (indent, ", ".join("%.5f" % each for each in values)))
        pending_header = None
        tables += 1
        continue
    found = constraint.match(line)
    if found and check_type in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
        if any(each != line for each in lines):
            sys.exit("view_slew_tables: line %d differs between the views" % number)
        pending_header = "%s%s(%s) {" % (found.group(1), found.group(2), template)
        continue
    if any(each != line for each in lines):
        # Outside the input checks, a table may differ in its last digits only (the writer's
        # rounding); such a line is taken from the view at the lowest transition.
        numbers = [re.findall(r"-?[0-9]+\.[0-9]+(?:[eE][-+]?[0-9]+)?", each) for each in lines]
        shapes = {re.sub(r"-?[0-9]+\.[0-9]+(?:[eE][-+]?[0-9]+)?", "#", each) for each in lines}
        if len(shapes) != 1 or not numbers[0] or any(
                abs(float(a) - float(b)) > 0.01 for each in numbers[1:] for a, b in zip(numbers[0], each)):
            sys.exit("view_slew_tables: line %d differs between the views outside a check: %s" % (number, line.strip()))
        rounded += 1
    out.append(line)
    if re.match(r"^\s*lu_table_template\(template_1\) \{", line) and template not in "\n".join(out[:-1]):
        indent = re.match(r"^(\s*)", line).group(1)
        out[-1:-1] = ["%slu_table_template(%s) {" % (indent, template),
                      "%s  variable_1 : constrained_pin_transition;" % indent,
                      '%s  index_1("%s");' % (indent, index), "%s}" % indent]
if tables == 0:
    sys.exit("view_slew_tables: no scalar check found")
if derates is not None:
    # A measured check that the views lack means the views and the measurement disagree on
    # which inputs are checked.
    unused = sorted({(pin, kind) for pin, kind, _ in set(derates) - used})
    if unused:
        sys.exit("view_slew_tables: %d measured checks have none in the views, first %s %s"
                 % (len(unused), unused[0][0], unused[0][1]))
if template not in "\n".join(out[:80]):
    sys.exit("view_slew_tables: no table template written (no template_1 in the views)")
open(out_path, "w").write("\n".join(out))
print("view_slew_tables: %d checks made tables over %s%s; %d other lines differed by 0.01 or less"
      % (tables, index, ", with the derates added" if derates is not None else "", rounded))
