view,corner,group,check,point,reference,reference_slack_ps,model_slack_ps,difference_ps,estimate
bank,SS,bank input,setup,u_bank7/req_reuse,flat,37.5,41.3,3.8,
bank,SS,bank input,setup,u_bank4/req_reuse,flat,61.9,65.0,3.1,
bank,SS,bank input,setup,u_bank7/fill_valid,flat,71.2,73.9,2.7,
bank,SS,bank input,setup,u_bank7/commit_tag[16],flat,79.7,83.5,3.8,
bank,SS,bank input,setup,u_bank4/fill_valid,flat,82.0,84.9,2.9,
bank,SS,bank input,hold,u_bank1/fill_data[36],flat,211.0,210.9,-0.1,
bank,SS,bank input,hold,u_bank1/fill_data[40],flat,225.4,225.2,-0.2,
bank,SS,bank input,hold,u_bank1/fill_data[98],flat,225.9,225.7,-0.2,
bank,SS,bank input,hold,u_bank1/fill_data[32],flat,229.6,229.4,-0.2,
bank,SS,bank input,hold,u_bank1/alloc_set[2],flat,230.9,230.7,-0.2,
bank,SS,bank output,setup,u_bank0/win_data[99],flat,60.8,57.3,-3.5,
bank,SS,bank output,setup,u_bank3/win_data[38],flat,61.8,62.1,0.3,
bank,SS,bank output,setup,u_bank3/win_data[36],flat,67.1,61.0,-6.1,
bank,SS,bank output,setup,u_bank3/win_data[40],flat,86.7,86.7,0.0,
bank,SS,bank output,setup,u_bank0/win_data[70],flat,87.5,85.8,-1.7,
bank,SS,bank output,hold,u_bank1/ret_way[0],flat,64.8,67.0,2.2,
bank,SS,bank output,hold,u_bank1/ret_way[1],flat,69.2,71.2,2.0,
bank,SS,bank output,hold,u_bank2/win_data[80],flat,160.0,164.6,4.6,
bank,SS,bank output,hold,u_bank6/win_data[149],flat,161.7,170.6,8.9,
bank,SS,bank output,hold,u_bank1/win_data[18],flat,164.9,169.8,4.9,
bank,FF,bank input,setup,u_bank7/commit_tag[2],flat,519.5,521.4,1.9,
bank,FF,bank input,setup,u_bank7/req_reuse,flat,521.8,523.9,2.1,
bank,FF,bank input,setup,u_bank7/commit_tag[16],flat,528.4,530.2,1.8,
bank,FF,bank input,setup,u_bank7/commit_tag[22],flat,532.4,534.4,2.0,
bank,FF,bank input,setup,u_bank7/commit_tag[0],flat,534.6,536.6,2.0,
bank,FF,bank input,hold,u_bank1/fill_data[36],flat,81.4,81.1,-0.3,
bank,FF,bank input,hold,u_bank1/fill_data[98],flat,86.2,85.8,-0.4,
bank,FF,bank input,hold,u_bank1/alloc_valid,flat,86.8,87.5,0.7,
bank,FF,bank input,hold,u_bank1/alloc_set[2],flat,88.4,88.2,-0.2,
bank,FF,bank input,hold,u_bank1/fill_data[40],flat,90.6,90.2,-0.4,
bank,FF,bank output,setup,u_bank3/win_data[38],flat,431.5,432.9,1.4,
bank,FF,bank output,setup,u_bank0/win_data[135],flat,443.0,443.2,0.2,
bank,FF,bank output,setup,u_bank0/win_data[133],flat,447.6,457.0,9.4,
bank,FF,bank output,setup,u_bank3/win_data[176],flat,448.1,449.8,1.7,
bank,FF,bank output,setup,u_bank3/win_data[27],flat,449.2,451.5,2.3,
bank,FF,bank output,hold,u_bank1/ret_way[0],flat,46.8,48.0,1.2,
bank,FF,bank output,hold,u_bank1/ret_way[1],flat,47.9,49.0,1.1,
bank,FF,bank output,hold,u_bank2/win_data[80],flat,96.8,98.6,1.8,
bank,FF,bank output,hold,u_bank1/win_data[18],flat,102.1,104.6,2.5,
bank,FF,bank output,hold,u_bank2/win_data[90],flat,102.3,102.7,0.4,
top,SS,fetch input,setup,fetch_req_va[25],routed top,160.3,163.9,3.6,
top,SS,fetch input,hold,fetch_req_va[25],routed top,132.8,133.4,0.6,
top,SS,fetch input,setup,fetch_req_va[26],routed top,161.3,165.0,3.7,
top,SS,fetch input,hold,fetch_req_va[26],routed top,131.6,132.3,0.7,
top,SS,fetch output,setup,fetch_rsp_data[18],routed top,206.8,206.4,-0.4,
top,SS,fetch output,hold,fetch_rsp_data[18],routed top,333.9,337.9,4.0,
top,SS,fetch output,setup,fetch_rsp_data[108],routed top,234.2,233.9,-0.3,
top,SS,fetch output,hold,fetch_rsp_data[108],routed top,326.8,330.8,4.0,
top,SS,fill input,setup,fill_data[221],routed top,311.5,315.2,3.7,
top,SS,fill input,hold,fill_data[221],routed top,112.0,112.7,0.7,
top,SS,fill input,setup,fill_data[144],routed top,311.9,315.6,3.7,
top,SS,fill input,hold,fill_data[144],routed top,112.1,112.9,0.8,
top,SS,fill output,setup,fill_credit,routed top,465.9,465.5,-0.4,
top,SS,fill output,hold,fill_credit,routed top,170.4,174.4,4.0,
top,SS,snoop input,setup,snoop_addr[18],routed top,345.4,349.0,3.6,
top,SS,snoop input,hold,snoop_addr[18],routed top,94.4,95.0,0.6,
top,SS,snoop input,setup,snoop_addr[14],routed top,347.6,351.3,3.7,
top,SS,snoop input,hold,snoop_addr[14],routed top,92.0,92.7,0.7,
top,SS,snoop output,setup,snoop_rsp_hit,routed top,448.0,447.6,-0.4,
top,SS,snoop output,hold,snoop_rsp_hit,routed top,183.8,187.8,4.0,
top,SS,snoop output,setup,snoop_rsp_valid,routed top,468.9,468.4,-0.5,
top,SS,snoop output,hold,snoop_rsp_valid,routed top,155.8,159.9,4.1,
top,SS,ITLB tag input,setup,itlb_ptag[3],routed top,138.7,142.3,3.6,
top,SS,ITLB tag input,hold,itlb_ptag[3],routed top,132.9,133.6,0.7,
top,SS,ITLB tag input,setup,itlb_ptag[22],routed top,142.8,146.5,3.7,
top,SS,ITLB tag input,hold,itlb_ptag[22],routed top,125.5,126.2,0.7,
top,SS,AXI input,setup,s_axi_araddr[9],routed top,550.5,554.1,3.6,
top,SS,AXI input,hold,s_axi_araddr[9],routed top,113.3,114.0,0.7,
top,SS,AXI input,setup,s_axi_araddr[8],routed top,552.0,555.6,3.6,
top,SS,AXI input,hold,s_axi_araddr[8],routed top,112.3,113.0,0.7,
top,SS,AXI output,setup,s_axi_rdata[20],routed top,1178.7,1178.3,-0.4,
top,SS,AXI output,hold,s_axi_rdata[20],routed top,158.0,162.1,4.1,
top,SS,AXI output,setup,s_axi_wready,routed top,1189.9,1189.5,-0.4,
top,SS,AXI output,hold,s_axi_wready,routed top,147.4,151.4,4.0,
top,FF,fetch input,setup,fetch_req_va[25],routed top,374.9,376.5,1.6,
top,FF,fetch input,hold,fetch_req_va[25],routed top,49.0,49.3,0.3,
top,FF,fetch input,setup,fetch_req_va[36],routed top,375.1,376.7,1.6,
top,FF,fetch input,hold,fetch_req_va[36],routed top,49.5,49.8,0.3,
top,FF,fetch output,setup,fetch_rsp_data[108],routed top,404.0,403.9,-0.1,
top,FF,fetch output,hold,fetch_rsp_data[108],routed top,176.1,177.7,1.6,
top,FF,fetch output,setup,fetch_rsp_data[18],routed top,410.2,410.0,-0.2,
top,FF,fetch output,hold,fetch_rsp_data[18],routed top,169.7,171.4,1.7,
top,FF,fill input,setup,fill_data[50],routed top,495.0,496.5,1.5,
top,FF,fill input,hold,fill_data[50],routed top,52.6,52.8,0.2,
top,FF,fill input,setup,fill_data[28],routed top,495.3,496.9,1.6,
top,FF,fill input,hold,fill_data[28],routed top,53.3,53.5,0.2,
top,FF,fill output,setup,fill_credit,routed top,579.1,578.9,-0.2,
top,FF,fill output,hold,fill_credit,routed top,72.9,74.6,1.7,
top,FF,snoop input,setup,snoop_addr[18],routed top,512.6,514.2,1.6,
top,FF,snoop input,hold,snoop_addr[18],routed top,34.3,34.5,0.2,
top,FF,snoop input,setup,snoop_addr[2],routed top,513.5,515.0,1.5,
top,FF,snoop input,hold,snoop_addr[2],routed top,33.6,33.8,0.2,
top,FF,snoop output,setup,snoop_rsp_hit,routed top,561.7,561.5,-0.2,
top,FF,snoop output,hold,snoop_rsp_hit,routed top,89.2,90.9,1.7,
top,FF,snoop output,setup,snoop_rsp_valid,routed top,581.3,581.1,-0.2,
top,FF,snoop output,hold,snoop_rsp_valid,routed top,69.6,71.3,1.7,
top,FF,ITLB tag input,setup,itlb_ptag[3],routed top,330.1,331.6,1.5,
top,FF,ITLB tag input,hold,itlb_ptag[3],routed top,47.0,47.2,0.2,
top,FF,ITLB tag input,setup,itlb_ptag[16],routed top,330.5,332.0,1.5,
top,FF,ITLB tag input,hold,itlb_ptag[16],routed top,47.8,48.0,0.2,
top,FF,AXI input,setup,s_axi_araddr[9],routed top,971.4,972.9,1.5,
top,FF,AXI input,hold,s_axi_araddr[9],routed top,43.2,43.5,0.3,
top,FF,AXI input,setup,s_axi_araddr[8],routed top,972.1,973.6,1.5,
top,FF,AXI input,hold,s_axi_araddr[8],routed top,42.8,43.0,0.2,
top,FF,AXI output,setup,s_axi_rdata[20],routed top,1286.9,1286.6,-0.3,
top,FF,AXI output,hold,s_axi_rdata[20],routed top,69.3,71.0,1.7,
top,FF,AXI output,setup,s_axi_wready,routed top,1291.6,1291.3,-0.3,
top,FF,AXI output,hold,s_axi_wready,routed top,65.4,67.1,1.7,
