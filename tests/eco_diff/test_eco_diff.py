#!/usr/bin/python3
import json
import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ENGINE = os.path.join(HERE, "..", "..", "flow", "eco_diff.py")
BASE = os.path.join(HERE, "base.v")
REVISION = os.path.join(HERE, "revision.v")
WORK = os.environ.get("ECO_DIFF_TEST_DIR") or tempfile.mkdtemp(prefix="eco_diff_test_")


def engine(*arguments):
    result = subprocess.run([sys.executable, ENGINE, *arguments], capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


class TinyChange(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        os.makedirs(WORK, exist_ok=True)
        cls.patch_path = os.path.join(WORK, "tiny.json")
        cls.status, cls.log = engine("--base", BASE, "--revision", REVISION, "--name", "tiny",
                                     "--out", cls.patch_path, "--workdir", os.path.join(WORK, "formal"))
        with open(os.path.join(WORK, "tiny.log"), "w") as handle:
            handle.write(cls.log)
        cls.patch = None
        if cls.status == 0:
            with open(cls.patch_path) as handle:
                cls.patch = json.load(handle)

    def test_engine_passes(self):
        self.assertEqual(self.status, 0, self.log)
        self.assertIn("Networks are equivalent", self.log)

    def test_classes(self):
        self.assertIn("changed reg:r_change", self.log)
        self.assertIn("new reg:r_new_free", self.log)
        self.assertIn("new reg:r_new_gated", self.log)
        self.assertIn("new reg:r_new_folded", self.log)
        self.assertIn("endpoints unchanged 4, changed 1, new registers 3", self.log)

    def test_changed_register_is_reconnected(self):
        reconnect = self.patch["reconnect"]
        self.assertEqual([(item["inst"], item["pin"]) for item in reconnect], [("r_change$_DFF_P_", "D")])
        driver = [cell for cell in self.patch["cells"] if cell["pins"].get("Y") == reconnect[0]["net"]]
        self.assertEqual(len(driver), 1)
        self.assertEqual(driver[0]["master"], "NOR2x1_ASAP7_75t_L")
        self.assertEqual(driver[0]["pins"]["B"], "c")

    def test_new_flops(self):
        flops = {flop["name"]: flop for flop in self.patch["flops"]}
        self.assertEqual(set(flops), {"r_new_free$_DFF_P_", "r_new_gated$_DFFE_PP_", "r_new_folded$_DFFE_PP_"})
        self.assertEqual(flops["r_new_gated$_DFFE_PP_"]["clock"], {"kind": "gated", "icg": "u_gate.u_icg"})
        self.assertEqual(flops["r_new_gated$_DFFE_PP_"]["D"], "b")
        self.assertEqual(flops["r_new_free$_DFF_P_"]["clock"], {"kind": "free"})
        # no base clock gate is enabled by b, so the enable goes into D: D = b*c + !(b + QN)
        folded = flops["r_new_folded$_DFFE_PP_"]
        self.assertEqual(folded["clock"], {"kind": "free"})
        cells = {cell["pins"]["Y"]: cell for cell in self.patch["cells"]}
        mux = cells[folded["D"]]
        self.assertEqual(mux["master"], "AO21x1_ASAP7_75t_L")
        self.assertEqual((mux["pins"]["A1"], mux["pins"]["A2"]), ("b", "c"))
        hold = cells[mux["pins"]["B"]]
        self.assertEqual((hold["master"], hold["pins"]["A"], hold["pins"]["B"]), ("NOR2x1_ASAP7_75t_L", "b", folded["QN"]))
        for flop in flops.values():
            self.assertTrue(flop["master"].startswith("SDFHx"))
            self.assertTrue(flop["near"])
        # the changed register reads the new free flop through its QN, as the revision does
        nor = [cell for cell in self.patch["cells"] if cell["master"].startswith("NOR2")][0]
        self.assertEqual(nor["pins"]["A"], flops["r_new_free$_DFF_P_"]["QN"])

    def test_dead_gates_are_swept(self):
        self.assertEqual(sorted(self.patch["remove"]), ["g_old", "hold_0"])
        self.assertFalse([item for item in self.patch["reconnect"] if item["inst"].startswith("spare_")])
        self.assertEqual(self.patch["counts"], {"added": 7, "removed": 2, "reconnected": 1})

    def test_spares(self):
        # with the placement, the NAND2 and the NOR2 copies take the spare cluster 12 um away
        path = os.path.join(WORK, "spares.json")
        status, log = engine("--base", BASE, "--revision", REVISION, "--name", "tiny", "--out", path,
                             "--placement", os.path.join(HERE, "base.loc"))
        self.assertEqual(status, 0, log)
        with open(path) as handle:
            patch = json.load(handle)
        masters = sorted(cell["master"] for cell in patch["cells"])
        self.assertEqual(masters, ["AO21x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L"])
        spare_pins = sorted((item["inst"], item["pin"]) for item in patch["reconnect"] if item["inst"].startswith("spare_"))
        self.assertEqual(spare_pins, [("spare_0_NAND2x1", "A"), ("spare_0_NAND2x1", "B"), ("spare_0_NAND2x1", "Y"),
                                      ("spare_0_NOR2x1", "A"), ("spare_0_NOR2x1", "B"), ("spare_0_NOR2x1", "Y")])
        self.assertEqual(patch["counts"], {"added": 5, "removed": 2, "reconnected": 7})
        status, log = engine("--base", BASE, "--revision", REVISION, "--name", "tiny", "--check", path)
        self.assertEqual(status, 0, log)
        status, log = engine("--base", BASE, "--revision", REVISION, "--name", "tiny", "--out",
                             os.path.join(WORK, "far.json"), "--placement", os.path.join(HERE, "base.loc"),
                             "--spare-radius", "5")
        self.assertEqual(status, 0, log)
        self.assertNotIn("take a spare", log)

    def test_swept_gate_as_spare(self):
        # with the spare cluster out of reach, the new NAND2 takes the swept g_old where it stands
        placement = os.path.join(WORK, "far_spares.loc")
        with open(os.path.join(HERE, "base.loc")) as source, open(placement, "w") as target:
            for line in source:
                name, x, y, status = line.split()
                if name.startswith("spare_"):
                    x, y = "200.0", "200.0"
                target.write(f"{name} {x} {y} {status}\n")
        path = os.path.join(WORK, "swept.json")
        status, log = engine("--base", BASE, "--revision", REVISION, "--name", "tiny", "--out", path,
                             "--placement", placement, "--spare-swept")
        self.assertEqual(status, 0, log)
        self.assertIn("1 of them a swept base gate", log)
        with open(path) as handle:
            patch = json.load(handle)
        self.assertEqual(patch["remove"], ["hold_0"])
        self.assertEqual(sorted(item["pin"] for item in patch["reconnect"] if item["inst"] == "g_old"), ["A", "B", "Y"])
        self.assertNotIn("NAND2x1_ASAP7_75t_L", [cell["master"] for cell in patch["cells"]])
        status, log = engine("--base", BASE, "--revision", REVISION, "--name", "tiny", "--check", path)
        self.assertEqual(status, 0, log)

    def test_check_accepts_the_patch(self):
        status, log = engine("--base", BASE, "--revision", REVISION, "--name", "tiny", "--check", self.patch_path)
        self.assertEqual(status, 0, log)

    def write_variant(self, name, change):
        patch = json.loads(json.dumps(self.patch))
        change(patch)
        path = os.path.join(WORK, name)
        with open(path, "w") as handle:
            json.dump(patch, handle)
        return path

    def test_check_rejects_a_wrong_function(self):
        def swap(patch):
            for cell in patch["cells"]:
                if cell["master"] == "NOR2x1_ASAP7_75t_L":
                    cell["master"] = "NAND2x1_ASAP7_75t_L"
        path = self.write_variant("wrong_function.json", swap)
        status, log = engine("--base", BASE, "--revision", REVISION, "--name", "tiny", "--check", path)
        self.assertEqual(status, 1, log)
        self.assertIn("differ from the revision after the patch", log)

    def test_check_rejects_a_missing_reconnection(self):
        def drop(patch):
            patch["reconnect"] = []
            patch["counts"]["reconnected"] = 0
        path = self.write_variant("no_reconnect.json", drop)
        status, log = engine("--base", BASE, "--revision", REVISION, "--name", "tiny", "--check", path)
        self.assertEqual(status, 1, log)

    def test_check_rejects_a_dont_use_cell(self):
        def weaken(patch):
            patch["cells"][0]["master"] = patch["cells"][0]["master"].replace("x1_", "xp5_").replace("x2_", "xp5_")
        path = self.write_variant("dont_use.json", weaken)
        status, log = engine("--base", BASE, "--revision", REVISION, "--name", "tiny", "--check", path)
        self.assertEqual(status, 1, log)
        self.assertIn("DONT_USE_CELLS", log)

    def test_budget(self):
        status, log = engine("--base", BASE, "--revision", REVISION, "--name", "tiny", "--budget", "8",
                             "--out", os.path.join(WORK, "over_budget.json"))
        self.assertEqual(status, 1, log)
        self.assertIn("over the budget of 8", log)
        self.assertFalse(os.path.exists(os.path.join(WORK, "over_budget.json")))

    def test_unparsable_line(self):
        # the comma after the first connection of g_old is dropped, and the parser stops on the next line
        path = os.path.join(WORK, "unparsable.v")
        with open(BASE) as handle:
            lines = handle.read().split("\n")
        number = lines.index(" NAND2x1_ASAP7_75t_L g_old (.A(a),")
        lines[number] = lines[number].rstrip(",")
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        status, log = engine("--base", path, "--revision", REVISION, "--name", "tiny",
                             "--out", os.path.join(WORK, "unparsable.json"))
        self.assertEqual(status, 1, log)
        self.assertIn(f"unparsable.v:{number + 2}: cannot parse (expected ',' or ')' in a connection list)", log)

    def test_missing_netlist(self):
        status, log = engine("--base", os.path.join(WORK, "no_such.v"), "--revision", REVISION, "--name", "tiny",
                             "--out", os.path.join(WORK, "missing.json"))
        self.assertEqual(status, 1, log)
        self.assertIn("cannot read the netlist", log)

    def test_unknown_register(self):
        path = os.path.join(WORK, "renamed.v")
        with open(REVISION) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text.replace("\\r_gated$_DFFE_PP_ ", "\\r_gated_renamed$_DFFE_PP_ "))
        status, log = engine("--base", BASE, "--revision", path, "--name", "tiny",
                             "--out", os.path.join(WORK, "renamed.json"))
        self.assertEqual(status, 1, log)
        self.assertIn("no namesake in the revision, for example r_gated", log)


if __name__ == "__main__":
    unittest.main(verbosity=2)
