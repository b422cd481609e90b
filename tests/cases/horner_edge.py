import doa_model

# Twelve snapshots of one group, tuned in the model by small changes to the samples of its last
# eight. At ORDER 1 and the default GAIN the twelfth gives a cubic whose second Newton step forms
# the imaginary Horner sum of root 0 as exactly -131072, the lowest value that is not clamped.
SNAPSHOTS = (
    0x0016000d59b74b63fc2f00beffa3ff900014000d,
    0x000afffc8b0ff8e40ef2fc1bfee800790007fffb,
    0x000f000c93ca2cff0805fb58ff86000b000e0007,
    0xffebfffff6018b4800df0609005afff0ffe50004,
    0x017d029657be4da9fc7cfd7fff8900260054fff5,
    0x03370092960d320f055d0c59ff3ffe5e00160017,
    0xffeb000689e3fbd80a19fbabffbc008d029d0396,
    0x02870415ec98739bfed3fd4cfffbff9100090010,
    0xfca8052bc6a966640116f760002e004a00000008,
    0xff61009bdea88fcdfdfefa9201580124ffcdfff0,
    0x0747fad3d9819081063d06e1ff6bfffd00040004,
    0x0a94fcd38a880a6810a4eed8fe0201fdfdecff25,
)

GAIN = doa_model.ALPHA_DEFAULT | doa_model.BETA_DEFAULT << 8
LOW = -(1 << (doa_model.Q_W - 1))


def snapshots():
    return [doa_model.unpack_snapshot(data) for data in SNAPSHOTS]


def horner_sums(order, coef, seed_values):
    """Imaginary Horner sums of root 0 before saturation, as the root unit forms them in each step."""
    flag = doa_model.Flag()
    z = list(seed_values[:order])
    sums = []
    for _ in range(2):
        updated = []
        for k in range(order):
            others = [j for j in range(order) if j != k]
            if order == 3:
                outer = doa_model.cadd(z[k], coef[2], flag)
                product = doa_model.cmul(outer, z[k], flag)
                first = (product[0] + coef[1][0], product[1] + coef[1][1])
            else:
                first = (z[k][0] + coef[1][0], z[k][1] + coef[1][1])
            product = doa_model.cmul(doa_model.csat(first, flag), z[k], flag)
            second = (product[0] + coef[0][0], product[1] + coef[0][1])
            if k == 0:
                sums += [first[1], second[1]]
            p = doa_model.csat(second, flag)
            den = doa_model.csub(z[k], z[others[0]], flag)
            if order == 3:
                den = doa_model.cmul(den, doa_model.csub(z[k], z[others[1]], flag), flag)
            energy = den[0] ** 2 + den[1] ** 2
            w = doa_model.ZERO
            if energy >= doa_model.STEP_FLOOR:
                r, n = doa_model.recip(energy)
                num = (p[0] * den[0] + p[1] * den[1], p[1] * den[0] - p[0] * den[1])
                w = tuple(doa_model.sat((doa_model.sat(part >> (n - 16), doa_model.Q_W, flag) * r) >> 17,
                                        doa_model.Q_W, flag) for part in num)
            updated.append(doa_model.csub(z[k], w, flag))
        z = updated
    if z != list(doa_model.root(order, coef, seed_values)[0][:order]):
        raise ValueError("horner_sums no longer follows doa_model.root")
    return sums


def at_edge(outcome):
    """True for a counted, unclamped result with a quality above 0 whose root 0 meets the lowest Horner sum."""
    solved = outcome["solve"]
    if not outcome["count"] or not outcome["quality"] or solved["order"] < 2:
        return False
    if solved["clamp"] or outcome["root_clamp"]:
        return False
    sums = horner_sums(solved["order"], solved["coef"], outcome["seeds"])
    return any(LOW <= value <= LOW + 1 for value in sums)
